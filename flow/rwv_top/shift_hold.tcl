# Hold repair in scan shift, on the top's database after the tree

# In shift both clock muxes pass scan_clk, so paths between the hclk and
# clk_core registers (the handshake requests into their synchronizers) are
# timed on one clock. The functional SDC cuts them, and route 2 missed hold
# there by 0.21 ns at sign-off. This session repairs them with the shift SDC
# after the functional repair.
set work $::env(TOP_WORK)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist

define_corners slow fast
foreach library [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib \
    $::env(PARTITION_LIB_SLOW)] {
  read_liberty -corner slow $library
}
foreach library [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib \
    $::env(PARTITION_LIB_FAST)] {
  read_liberty -corner fast $library
}
read_db $work/results/4_cts.odb
source $platform/setRC.tcl

set ::clock_tree_built 1
read_sdc constraints/rwv_top.shift.sdc
source $::env(TOP_HOOKS)/layer_rc.tcl
estimate_parasitics -placement
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1}

# The estimate here read -0.06 ns where route 2's extraction gave -0.21 ns,
# and these paths have over 14 ns of setup slack in shift, so the margin
# is wide.
report_worst_slack -min
set held_file [open $work/results/4_held_nets.txt]
set held_nets [get_nets -quiet [split [string trim [read $held_file]] "\n"]]
close $held_file
puts "[llength $held_nets] nets of port paths near setup held"
set_dont_touch $held_nets
repair_timing -hold -hold_margin 0.2
unset_dont_touch $held_nets

# slews after the delay cells
estimate_parasitics -placement
repair_design -match_cell_footprint
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $work/results/4_cts.odb
