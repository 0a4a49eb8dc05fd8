# Setup and hold of the ECO's endpoints at one corner, on sign-off's extraction

set corner $::env(ECO_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
lassign [dict get {slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
                   fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}} $corner] cells sram_view
read_liberty $platform/lib/$cells.lib
if {$::env(ECO_LEVEL) eq "group"} {
    read_liberty $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_view.lib
    set sdc constraints/rwv_group.func.sdc
} else {
    read_liberty $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_view.lib
    read_liberty $::env(PARTITION_LIB_[string toupper $corner])
    set sdc constraints/rwv_top.func.sdc
}
read_db $::env(ECO_DATABASE)
read_spef $::env(ECO_PARASITICS)/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef
# functional mode as sign-off times it: scan_en held low
set ::clock_tree_built 1
read_sdc $sdc

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# worst slack of each endpoint group
set setup [dict create]
set hold [dict create]
set count [dict create]
set worst_setup ""
set worst_hold ""
set handle [open $::env(ECO_ENDPOINTS)]
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] kind name pin group
    if {$kind eq "port"} {
        set object [get_ports [string map {[ \\[ ] \\]} $name]]
    } else {
        set object [sta::find_pin $name/$pin]
        if {$object eq "NULL" || $object eq ""} {
            error "no pin $name/$pin"
        }
    }
    dict incr count $group
    foreach {table property} {setup slack_max hold slack_min} {
        set slack [get_property $object $property]
        if {![string is double -strict $slack] || $slack >= 1e20} continue
        if {![dict exists [set $table] $group] || $slack < [dict get [set $table] $group]} {
            dict set $table $group $slack
        }
        set worst worst_$table
        if {[set $worst] eq "" || $slack < [lindex [set $worst] 0]} {
            set $worst [list $slack $object]
        }
    }
}
close $handle

set handle [open $::env(ECO_REPORTS)/timing_$corner.tsv w]
puts $handle "group\tendpoints\tsetup_ns\thold_ns"
dict for {group endpoints} $count {
    set values {}
    foreach table {setup hold} {
        lappend values [expr {[dict exists [set $table] $group] ? [format %.3f [dict get [set $table] $group]] : "-"}]
    }
    puts $handle [join [list $group $endpoints {*}$values] "\t"]
}
close $handle

foreach {table delay} {setup max hold min} {
    set worst [set worst_$table]
    if {$worst eq ""} continue
    puts "worst $table of the changed endpoints: [format %.3f [lindex $worst 0]] ns"
    report_checks -path_delay $delay -through [lindex $worst 1] -format full_clock_expanded -fields {fanout cap slew} -digits 3
}
