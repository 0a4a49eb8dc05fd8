# Port buffers and clock nets, then timing repair after the clock tree

# Port budgets count from the mean clock arrival, so the SDC is read again
# once the tree exists. ORFS has unset SDC_FILE by now, hence GROUP_SDC.
set ::clock_tree_built 1
source $::env(GROUP_SDC)
set flow_dir [file dirname [info script]]
source [file join $flow_dir layer_rc.tcl]
source [file join $flow_dir slew_limit.tcl]

source [file join $flow_dir port_buffers.tcl]
source [file join $flow_dir clock_fanout.tcl]

estimate_parasitics -placement
report_clock_latency -clock {clk_core rck}
report_tns
report_worst_slack -max
report_worst_slack -min

# slew and capacitance
repair_design_helper

# Run 2 met setup here with 0.05 ns to spare and lost 3.4 ns at global
# route, so the tree's repair keeps 0.3 ns in hand.
estimate_parasitics -placement
repair_timing_helper -setup_margin 0.3

# Hold repair puts delay cells in front of the bank inputs, and their slow
# edges broke the banks' 0.595 ns limit in run 2, so slews are repaired again.
estimate_parasitics -placement
repair_design_helper

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
