# Hold in scan shift, on sign-off's extraction of the routed database
#
# The fix round times the functional mode only, where the FIFO entries and
# the core flops are asynchronous. In shift both sides run on scan_clk, so
# this session lists the shift-mode hold endpoints under the margin, and the
# fix round puts a delay cell in front of each.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist

define_corners slow fast
foreach {corner cells sram_view} {slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $platform/lib/$cells.lib
    read_liberty -corner $corner ${sram}_$sram_view.lib
}
read_db $::env(FIX_DATABASE)
source flow/rwv_group/layer_rc.tcl
read_spef -corner slow $::env(FIX_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(FIX_PARASITICS)/fast_1p32V_m40C.spef
set ::clock_tree_built 1
read_sdc constraints/rwv_group.shift.sdc
report_worst_slack -min -digits 3

# Path ends are read at once, since the next timing query frees them.
set margin 0.03
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set handle [open $::env(FIX_SHIFT_HOLD) w]
foreach end $ends {
    lassign $end pin slack
    puts $handle "$pin\t$slack"
    puts [format "shift hold %s: %.4f ns" $pin $slack]
}
close $handle
puts "shift: [llength $ends] hold endpoints under $margin ns"
