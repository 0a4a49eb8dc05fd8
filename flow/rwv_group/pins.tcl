# Pin placement in the channel block's order

set pin_layer Metal4
set pin_size {0.3 1.0}
set track_pitch 0.42
set block [ord::get_db_block]
set die [$block getDieArea]
set top_y [expr {[$die yMax] / 1000.0}]

proc pin_track {x pitch} {
    return [expr {round($x / $pitch) * $pitch}]
}

# south edge, west to east: lanes of tracks 7 to 0 with rck amid them
set lane_pins {}
for {set t 7} {$t >= 0} {incr t -1} {
    lappend lane_pins "rd_data\[$t\]" "rd_valid\[$t\]"
    if {$t == 4} {
        lappend lane_pins rck
    }
}
set lane_start 40.0
set lane_pitch 8.4
set x $lane_start
foreach name $lane_pins {
    place_pin -pin_name $name -layer $pin_layer -location [list [pin_track $x $track_pitch] 0] \
        -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $lane_pitch}]
}

# south edge, then the write-echo stream
set echo_pins {}
for {set i 15} {$i >= 0} {incr i -1} {
    lappend echo_pins "we_data\[$i\]"
}
for {set i 2} {$i >= 0} {incr i -1} {
    lappend echo_pins "we_track\[$i\]"
}
lappend echo_pins we_valid
set x [expr {$x + 30.0}]
set echo_pitch 4.2
foreach name $echo_pins {
    place_pin -pin_name $name -layer $pin_layer -location [list [pin_track $x $track_pitch] 0] \
        -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $echo_pitch}]
}

# north edge, west to east
set north_pins {clk_core rst_n rpt_valid rpt_ready}
foreach {bus width} {rpt_set 8 rpt_track 3 rpt_mismatch 9 rpt_flags 6 rpt_age 4} {
    for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
        lappend north_pins "$bus\[$i\]"
    }
}
lappend north_pins cfg_enable
for {set i 8} {$i >= 0} {incr i -1} {
    lappend north_pins "cfg_threshold\[$i\]"
}
lappend north_pins "group_id\[1\]" "group_id\[0\]" scan_clk scan_en scan_mode
foreach bus {scan_in scan_out} {
    for {set i 3} {$i >= 0} {incr i -1} {
        lappend north_pins "$bus\[$i\]"
    }
}
set x 40.0
set north_pitch 4.2
foreach name $north_pins {
    place_pin -pin_name $name -layer $pin_layer -location [list [pin_track $x $track_pitch] $top_y] \
        -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $north_pitch}]
}

# Every port must have been named above.
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pin [$bterm getName] has no place in the pin plan"
    }
}
