# Release 1.1 ECO of the partition on its routed release 1.0 database

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist

define_corners slow fast
foreach {corner cells sram_view} {slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $platform/lib/$cells.lib
    read_liberty -corner $corner ${sram}_$sram_view.lib
}
read_db $::env(ECO_BASE)/6_final.odb
source flow/rwv_group/layer_rc.tcl
source flow/release_1_1/eco_rc.tcl
source flow/rwv_group/slew_limit.tcl
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
set ::clock_tree_built 1
# scan_en free, so that the shift paths of new flops get hold repair too
set ::env(RWV_SCAN_EN_FREE) 1
read_sdc constraints/rwv_group.func.sdc

set eco_patch $::env(ECO_PATCH)
set eco_objects $::env(ECO_OBJECTS)
set eco_reports $::env(ECO_REPORTS)
set eco_prefix eco11_
set placement_density 0.75
set route_layers Metal2-Metal5
set route_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set reroute_all 1
set route_iterations 20
set setup_margin 0.0
set hold_margin 0.05
set move_kept 0
source flow/release_1_1/cone_eco.tcl
