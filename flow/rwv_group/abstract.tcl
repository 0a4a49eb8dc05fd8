# Abstract of the partition for the top: one corner per session

set corner $::env(ABSTRACT_CORNER)
# The routed database after its ECO carries the clock tree's latency and the
# extracted parasitics. ABSTRACT_SOURCE=3_place gives the placed estimate
# with ideal clocks instead.
set stage 6_final
set results build/rwv_group/eco/results
if {[info exists ::env(ABSTRACT_SOURCE)]} {
    set stage $::env(ABSTRACT_SOURCE)
    set results build/rwv_group/results
}
set out build/rwv_group/abstract
if {[info exists ::env(ABSTRACT_OUT)]} {
    set out $::env(ABSTRACT_OUT)
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib] \
    typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib ${sram}_typ_1p20V_25C.lib]]

foreach library [dict get $libraries $corner] {
    read_liberty $library
}

puts "abstract from $stage"
read_db $results/$stage.odb
source $platform/setRC.tcl
# A routed view takes sign-off's extraction at its own corner. The flow's
# single SPEF read the partition's clock tree about 2% short of it.
if {$stage eq "6_final"} {
    set spef [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
    read_spef $::env(ABSTRACT_PARASITICS)/$spef.spef
}

# The view is written from the functional SDC with scan_en free and without
# driving cells, so that every port keeps its arcs and no arc holds a driver.
set abstract_view 1
set ::env(RWV_SCAN_EN_FREE) 1
if {$stage eq "6_final"} {
    set ::clock_tree_built 1
}
read_sdc constraints/rwv_group.func.sdc
set_clock_latency -source 0 [all_clocks]
if {$stage ne "6_final"} {
    estimate_parasitics -placement
}

write_timing_model -library_name rwv_group_$corner -cell_name rwv_group $out/rwv_group_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/rwv_group.lef
}
