# Clock insertion and spread by clock and branch, one corner per session

set corner $::env(CLOCK_CORNER)
set stage $::env(CLOCK_STAGE)
set results build/rwv_group/results
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]

foreach library [dict get $libraries $corner] {
    read_liberty $library
}
read_db $results/$stage.odb
source $platform/setRC.tcl
set routed [file exists $results/$stage.spef]
if {$routed} {
    read_spef $results/$stage.spef
}
set ::clock_tree_built 1
set ::env(RWV_SCAN_EN_FREE) 0
read_sdc constraints/rwv_group.func.sdc
if {!$routed} {
    estimate_parasitics -placement
}

# latency of each clock pin's active edge
proc latency {pin} {
    return [get_property $pin arrival_max_rise]
}

proc summary {label values} {
    if {![llength $values]} {
        puts [format "%-8s %-5s %-22s none" $::stage $::corner $label]
        return
    }
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    set mean [expr {$total / [llength $values]}]
    puts [format "%-8s %-5s %-22s %5d pins  min %6.3f  mean %6.3f  max %6.3f  spread %6.3f ns" \
        $::stage $::corner $label [llength $values] [lindex $sorted 0] $mean [lindex $sorted end] \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    return $mean
}

set core_flops {}
set banks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[string match "RM_IHPSG13*" [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend banks [latency $pin]
    } else {
        lappend core_flops [latency $pin]
    }
}

set capture [dict create rise {} fall {}]
set fifo_side {}
foreach pin [all_registers -clock rck -clock_pins] {
    if {[regexp {^u_lane_capture\.(data|valid)_(rise|fall)\\?\[\d\\?\]} [get_full_name $pin] -> kind edge]} {
        # The falling-edge flops count from rck's fall at 5 ns.
        dict lappend capture $edge [expr {[latency $pin] - ($edge eq "fall" ? 5.0 : 0.0)}]
    } else {
        lappend fifo_side [latency $pin]
    }
}

set core_mean [summary "clk_core registers" $core_flops]
set bank_mean [summary "clk_core banks A_CLK" $banks]
summary "rck capture, rise" [dict get $capture rise]
summary "rck capture, fall" [dict get $capture fall]
summary "rck FIFO side" $fifo_side
if {[llength $banks]} {
    puts [format "%-8s %-5s bank clock offset (banks minus registers' mean) %6.3f ns" $stage $corner [expr {$bank_mean - $core_mean}]]
}
