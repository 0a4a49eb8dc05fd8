# Timing repair after the clock tree

# Port budgets count from the mean clock arrival, so the SDC is read again
# once the tree exists. ORFS has unset SDC_FILE by now, hence GROUP_SDC.
set ::clock_tree_built 1
source $::env(GROUP_SDC)
source [file join [file dirname [info script]] layer_rc.tcl]
estimate_parasitics -placement

report_clock_latency -clock {clk_core rck}
report_tns
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
