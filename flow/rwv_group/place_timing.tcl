# Placed timing by clock at the slow corner, with the worst paths

set stage $::env(TIMING_STAGE)
set results build/rwv_group/results
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $results/$stage.odb
source $platform/setRC.tcl
set mode func
if {[info exists ::env(TIMING_MODE)]} {
    set mode $::env(TIMING_MODE)
}
set groups [dict get {func {clk_core rck asynchronous} shift {scan_clk}} $mode]
read_sdc constraints/rwv_group.$mode.sdc
estimate_parasitics -placement

# WNS and TNS of each path group
foreach group $groups {
    set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30]
    set worst 1e30
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts [format "%s %s %-14s WNS %7.3f ns  TNS %9.2f ns  failing endpoints %d of %d" $stage $mode "\"$group\"" $worst $total $failing [llength $paths]]
}

# worst paths with their logic depth
foreach group [lrange $groups 0 1] {
    set index 0
    foreach path [find_timing_paths -path_group $group -path_delay max -group_path_count 5 -endpoint_path_count 1] {
        set depth 0
        foreach pin [get_property $path points] {
            if {[get_property [get_property $pin pin] direction] eq "output"} {
                incr depth
            }
        }
        puts [format "%s worst %s %d: slack %.3f depth %d from %s to %s" $stage $group $index \
            [get_property $path slack] [expr {$depth - 1}] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        incr index
    }
    report_checks -path_group $group -path_delay max -fields {fanout} -digits 3
}
