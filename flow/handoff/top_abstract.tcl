# Timing view and abstract of the routed top, one corner per session

set corner $::env(ABSTRACT_CORNER)
set out $::env(HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist
set partition $::env(PARTITION_VIEWS)/rwv_group
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib ${partition}_slow.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib ${partition}_fast.lib] \
    typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib ${sram}_typ_1p20V_25C.lib ${partition}_typ.lib]]
foreach library [dict get $libraries $corner] {
    read_liberty $library
}

# Sign-off's extraction at this corner, on the database that it extracted
read_db $::env(TOP_ODB)
read_spef $::env(ABSTRACT_SPEF)
puts "rwv_top $corner: [file tail $::env(TOP_ODB)] with [file tail $::env(ABSTRACT_SPEF)]"

# The functional SDC without driving cells, so that no arc of the view holds
# the board-side driver of the clock port
set abstract_view 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name rwv_top_$corner -cell_name rwv_top $out/rwv_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/rwv_top.lef
}
