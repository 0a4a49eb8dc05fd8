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

# Partition abstract of 1.1
# Its pins and outline are those of 1.0, and its obstructions start 0.48 um
# further east. The 1.0 master goes once the four instances use the new one.
# read_lef names a library after its file, so the LEF is read from a copy.
set db [ord::get_db]
set old_library [[$db findMaster rwv_group] getLib]
file copy -force $::env(PARTITION_LEF) $::env(ECO_OBJECTS)/rwv_group_1_1.lef
read_lef -library $::env(ECO_OBJECTS)/rwv_group_1_1.lef
set partition [[$db findLib rwv_group_1_1] findMaster rwv_group]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getLib] ne $old_library} continue
    if {![$inst swapMaster $partition]} {
        error "[$inst getName] does not take the 1.1 partition abstract"
    }
}
odb::dbLib_destroy $old_library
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
