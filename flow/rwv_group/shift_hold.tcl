# Hold repair in scan shift, on the database after the tree

# In shift both rck muxes pass scan_clk, so the falling-edge capture flops
# launch on the same edge as the FIFO side that they feed, 1.6 ns later on
# the tree. The functional SDC never times those paths that way, so this
# session repairs them with the shift SDC. It runs after the functional
# repair and keeps its setup slack.
set results build/rwv_group/results
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist

define_corners slow fast
foreach library [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] {
    read_liberty -corner slow $library
}
foreach library [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib] {
    read_liberty -corner fast $library
}
read_db $results/4_cts.odb
source $platform/setRC.tcl

set ::clock_tree_built 1
read_sdc constraints/rwv_group.shift.sdc
source flow/rwv_group/layer_rc.tcl
source flow/rwv_group/slew_limit.tcl
estimate_parasitics -placement
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

report_worst_slack -min
repair_timing -hold -hold_margin 0.05

# slews after the delay cells, as in the functional repair
estimate_parasitics -placement
repair_design -cap_margin 20 -match_cell_footprint
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $results/4_cts.odb
