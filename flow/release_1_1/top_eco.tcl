# Release 1.1 ECO of the top on its routed release 1.0 database, timed with
# the partition's 1.1 views

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist

define_corners slow fast
foreach {corner cells sram_view partition_lib} [list \
    slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C $::env(PARTITION_LIB_SLOW) \
    fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C $::env(PARTITION_LIB_FAST)] {
    read_liberty -corner $corner $platform/lib/$cells.lib
    read_liberty -corner $corner ${sram}_$sram_view.lib
    read_liberty -corner $corner $partition_lib
}
read_db $::env(ECO_BASE)/6_final.odb
source flow/rwv_top/layer_rc.tcl
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
set ::clock_tree_built 1
set ::env(RWV_SCAN_EN_FREE) 1
read_sdc constraints/rwv_top.func.sdc

set eco_patch $::env(ECO_PATCH)
set eco_objects $::env(ECO_OBJECTS)
set eco_reports $::env(ECO_REPORTS)
set eco_prefix eco11_
set placement_density 0.75
set route_layers Metal2-Metal5
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3}
set reroute_all 0
set route_iterations 20
# Placement estimates read this level's AHB-Lite paths up to 0.09 ns better
# than sign-off's extraction, and a kept cell that repair grows may move.
set setup_margin 0.1
set hold_margin 0.05
set move_kept 1
source flow/release_1_1/cone_eco.tcl
