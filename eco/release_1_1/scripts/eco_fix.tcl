# Timing fix on the routed ECO database, on sign-off's extraction
#
# Repair may buffer any net, since every wire was routed again by the ECO
# and timing can move on unchanged paths too. The bank inputs get release
# 1.0's slew fix. Only new cells move, and only the touched nets are routed
# again.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
set reports $::env(ECO_REPORTS)

define_corners slow fast
foreach {corner cells sram_view} {slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $platform/lib/$cells.lib
    read_liberty -corner $corner ${sram}_$sram_view.lib
}
read_db $::env(FIX_DATABASE)
source flow/rwv_group/layer_rc.tcl
source flow/release_1_1/eco_rc.tcl
source flow/rwv_group/slew_limit.tcl
read_spef -corner slow $::env(FIX_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(FIX_PARASITICS)/fast_1p32V_m40C.spef
set ::clock_tree_built 1
# scan_en free, so that the scan inputs get hold repair with the rest
set ::env(RWV_SCAN_EN_FREE) 1
read_sdc constraints/rwv_group.func.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# bank inputs near or over the slow Liberty's max_transition of the banks
set limit 0.5952
set targets {}
foreach pin [get_pins u_bank*.u_sram/A_*] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0.8 * $limit} continue
    lappend targets [get_full_name $pin]
    puts [format "bank input %s: %.3f ns, limit %.3f ns" [get_full_name $pin] $slew $limit]
}

# Pins of each net and place of each cell before any edit
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set signature [dict create]
foreach net [$block getNets] {
    dict set signature [$net getName] [net_signature $net]
}
set placement [dict create]
foreach inst [$block getInsts] {
    dict set placement [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# In the first round, buffers that drive a single load less than 120 um
# from the buffer's own driver go first when they sit on a failing path:
# the ECO lengthened those paths by the new cones, and such a buffer's delay
# is worth more than the short wire it drives. Longer ones stay, since their
# driver would then drive the whole wire (removing a 900 um repeater chain
# cost 1.2 ns). The resizer can't judge a removal here, because the merged
# net keeps only the extracted part of its input net, so the next round
# starts from a new extraction. Their nets' wires go too, before the
# incremental global route starts.
set single_load_buffers [dict create]
set remove_buffers [expr {[info exists ::env(FIX_REMOVE_BUFFERS)] && $::env(FIX_REMOVE_BUFFERS)}]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.05] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {!$remove_buffers || [get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {![regexp {^sg13g2_buf_} [get_property [get_lib_cells -of_objects $cell] name]]} continue
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        if {[llength $loads] != 1} continue
        set drivers [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]] -filter "direction == output"]
        if {[llength $drivers] != 1} continue
        lassign [[sta::sta_to_db_pin $drivers] getAvgXY] found driver_x driver_y
        lassign [[sta::sta_to_db_pin $loads] getAvgXY] found load_x load_y
        if {abs($driver_x - $load_x) + abs($driver_y - $load_y) > 120 * $units} continue
        dict set single_load_buffers [get_full_name $cell] 1
    }
}
puts "fix: [dict size $single_load_buffers] single-load buffers removed from failing paths: [lsort [dict keys $single_load_buffers]]"
if {[dict size $single_load_buffers]} {
    remove_buffers {*}[dict keys $single_load_buffers]
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $signature $name] || [dict get $signature $name] ne [net_signature $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

remove_fillers
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

set count 0
foreach name $targets {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set others [get_pins -of_objects $net -filter "direction == input"]
    set others [lsearch -all -inline -not -exact $others $pin]
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[llength $others]} {
        lassign [$driver_inst getLocation] x y
        set loads $others
    } else {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [$box xMin]
        set y [$box yMin]
        set loads [list $pin]
    }
    incr count
    insert_buffer -net $net -load_pins $loads -buffer_cell sg13g2_buf_4 \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name eco11_bank_buffer_$count -net_name eco11_bank_net_$count
    puts "[get_full_name $driver] -> eco11_bank_buffer_$count for [llength $loads] loads"
}

# Shift-mode hold misses from shift_hold_pins.tcl, each with a delay cell at
# the pin where the functional setup slack leaves room for it
set shift_count 0
set handle [open $::env(FIX_SHIFT_HOLD)]
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name slack
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < 1.0} {
        puts [format "shift: %s hold %.4f ns, functional setup %.3f ns leaves no room" $name $slack $setup]
        continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    incr shift_count
    insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell sg13g2_dlygate4sd1_1 \
        -location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]] \
        -buffer_name eco11_shift_hold_$shift_count -net_name eco11_shift_hold_net_$shift_count
    puts [format "shift: %s hold %.4f ns, delay cell eco11_shift_hold_%d" $name $slack $shift_count]
}
close $handle
puts "shift: $shift_count delay cells"

# Kept cells, those of the start database, are fixed. Repair may size them,
# and each keeps its new size where it fits in place beside the other
# cells, or gets its own master back where it doesn't, so that no kept cell
# moves.
set start [dict create]
set handle [open $::env(FIX_START_CELLS)]
while {[gets $handle line] >= 0} {
    dict set start [lindex [split $line "\t"] 0] 1
}
close $handle
set locked {}
set kept_master [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $start [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        dict set kept_master $inst [[$inst getMaster] getName]
    }
}

# Slew and capacitance misses on the extraction (a new flop drove 328 fF at
# the first sign-off of the ECO), with some margin for the new routes
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -verbose

# Useful skew
# A flop that still misses setup after sizing gets a later clock from
# buffers behind its leaf, where the paths that it starts and the hold at
# its data inputs leave room. Hold at the scan input is left to the hold
# repair that follows. No flop's clock goes more than 0.2 ns past the
# latest arrival of the tree, which keeps the spread well inside the
# specification's 0.7 ns, and a register on a port path stays within 0.4 ns
# of the mean arrival that the port budgets count from, where sign-off
# allows 0.5 ns. A kept flop on such a buffer counts as a clock tree change.
set skew_margin 0.08
set port_limit [expr {[mean_clock_arrival clk_core slow] + 0.4}]
puts [format "skew: port registers up to %.3f ns" $port_limit]
set latest 0.0
foreach pin [get_pins */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
        set latest $arrival
    }
}
proc port_path {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {CLK SCD SCE RESET_B}} continue
        foreach start_point [get_fanin -to $pin -startpoints_only] {
            if {[string first / [get_full_name $start_point]] < 0} {
                return 1
            }
        }
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        foreach end_point [get_fanout -from $pin -endpoints_only] {
            if {[string first / [get_full_name $end_point]] < 0} {
                return 1
            }
        }
    }
    return 0
}

# Delay that a flop's clock can take: the paths that it starts, hold at its
# data inputs, the latest arrival and, on a port path, the port budgets' mean
proc skew_room {cell on_port_path} {
    global latest port_limit
    set arrival [get_property [get_pins -of_objects $cell -filter "name == CLK"] arrival_max_rise]
    set room [expr {$latest + 0.2 - $arrival}]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne ""} {
            set room [expr {min($room, $slack - 0.15)}]
        }
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {CLK SCD}} continue
        set hold [get_property $pin slack_min]
        if {$hold ne ""} {
            set room [expr {min($room, $hold - 0.05)}]
        }
    }
    if {$on_port_path || [port_path $cell]} {
        set room [expr {min($room, $port_limit - $arrival)}]
    }
    return $room
}

# registers that a clock pin drives through buffers
proc clock_sinks {pin} {
    set sinks {}
    set queue [list $pin]
    while {[llength $queue]} {
        set queue [lassign $queue driver]
        foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[regexp {^sg13g2_buf_} [get_property [get_lib_cells -of_objects $cell] name]]} {
                lappend queue [get_pins -of_objects $cell -filter "direction == output"]
            } elseif {[get_property $load lib_pin_name] eq "CLK"} {
                lappend sinks $cell
            }
        }
    }
    return $sinks
}

# A clock gate takes the delay for every flop behind it.
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $skew_margin] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set skew_groups [dict create]
foreach end $ends {
    lassign $end name slack
    set cell [get_cells -of_objects [get_pins $name]]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[regexp {^sg13g2_sdf} $master]} {
        set room [skew_room $cell 0]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
        set on_port_path [port_path $cell]
        set room 1e9
        set flops 0
        foreach other [clock_sinks [get_pins -of_objects $cell -filter "name == GCLK"]] {
            if {![regexp {^sg13g2_sdf} [get_property [get_lib_cells -of_objects $other] name]]} continue
            set room [expr {min($room, [skew_room $other $on_port_path])}]
            incr flops
        }
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] eq "CLK"} continue
            set hold [get_property $pin slack_min]
            if {$hold ne ""} {
                set room [expr {min($room, $hold - 0.05)}]
            }
        }
        if {!$flops} continue
    } else {
        continue
    }
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    set need [expr {$skew_margin - $slack}]
    puts [format "skew: %s slack %.3f needs %.3f, room %.3f" [get_full_name $cell] $slack $need $room]
    if {$room < 0.05} continue
    dict lappend skew_groups [get_full_name [get_nets -of_objects $clock_pin]] [list $clock_pin $need $room]
}

set skew_count 0
dict for {leaf members} $skew_groups {
    # Each stage goes in front of the flops that still need more delay and
    # have room for another stage, so that one flop's need doesn't take its
    # neighbours on the leaf past their own room. A last stage may pass the
    # room by a fifth of a stage, which the margins in it cover.
    set state [dict create]
    foreach member $members {
        lassign $member pin need room
        dict set state [get_full_name $pin] [list $need $room [get_property $pin arrival_max_rise] $leaf]
    }
    set step 0.1
    for {set stage 1} {$stage <= 4} {incr stage} {
        set nets [dict create]
        dict for {name entry} $state {
            lassign $entry need room before net
            set added [expr {[get_property [get_pins $name] arrival_max_rise] - $before}]
            if {$added < $need - 0.005 && $added + 0.8 * $step <= $room} {
                dict lappend nets $net $name
            }
        }
        if {![dict size $nets]} break
        dict for {net names} $nets {
            set x 0
            set y 0
            set pins {}
            foreach name $names {
                set pin [get_pins $name]
                lappend pins $pin
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
                incr x $pin_x
                incr y $pin_y
            }
            set location [list [expr {$x / [llength $pins] / double($units)}] [expr {$y / [llength $pins] / double($units)}]]
            set first [lindex $names 0]
            set start_arrival [get_property [get_pins $first] arrival_max_rise]
            incr skew_count
            insert_buffer -net [get_nets $net] -load_pins $pins -buffer_cell [expr {[llength $pins] > 3 ? "sg13g2_buf_2" : "sg13g2_buf_1"}] \
                -location $location -buffer_name eco11_skew_buffer_$skew_count -net_name eco11_skew_net_$skew_count
            set step [expr {max($step, [get_property [get_pins $first] arrival_max_rise] - $start_arrival)}]
            foreach name $names {
                dict set state $name [lreplace [dict get $state $name] 3 3 eco11_skew_net_$skew_count]
            }
        }
    }
    dict for {name entry} $state {
        lassign $entry need room before net
        if {$net eq $leaf} continue
        set added [expr {[get_property [get_pins $name] arrival_max_rise] - $before}]
        puts [format "skew: cell %s behind %s, %.3f ns later (wanted %.3f, room %.3f)" \
                  [[[sta::sta_to_db_pin [get_pins $name]] getInst] getName] $net $added $need $room]
    }
}
puts "skew: $skew_count buffers"
report_worst_slack -max -digits 3
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -skip_buffer_removal -verbose

set bucket_width [expr {20 * $units}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc bucket_keys {box} {
    set keys {}
    for {set i [expr {[$box xMin] / $::bucket_width}]} {$i <= ([$box xMax] - 1) / $::bucket_width} {incr i} {
        for {set j [expr {[$box yMin] / $::row_height}]} {$j <= ([$box yMax] - 1) / $::row_height} {incr j} {
            lappend keys $i,$j
        }
    }
    return $keys
}
set buckets [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} continue
    foreach key [bucket_keys [$inst getBBox]] {
        dict lappend buckets $key $inst
    }
}
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
# With FIX_MOVE_KEPT set, a kept cell whose new size doesn't fit keeps it
# and is legalized like a new cell, and [frozen] lists it as moved.
set move_kept [expr {[info exists ::env(FIX_MOVE_KEPT)] && $::env(FIX_MOVE_KEPT)}]
set moved_kept {}
set resized_in_place 0
set restored 0
foreach inst $locked {
    set master [dict get $kept_master $inst]
    if {[[$inst getMaster] getName] eq $master} continue
    set box [$inst getBBox]
    set fits 0
    if {[dict exists $row_spans [$box yMin]]} {
        foreach span [dict get $row_spans [$box yMin]] {
            if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
                set fits 1
            }
        }
    }
    foreach key [bucket_keys $box] {
        if {!$fits || ![dict exists $buckets $key]} continue
        foreach other [dict get $buckets $key] {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                set fits 0
                break
            }
        }
    }
    if {$fits} {
        incr resized_in_place
    } elseif {$move_kept} {
        $inst setPlacementStatus PLACED
        lappend moved_kept [$inst getName]
    } else {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
    }
}
puts "fix: $resized_in_place kept cells sized in place, $restored back to their own size"
if {$move_kept} {
    puts "fix: [llength $moved_kept] kept cells sized and moved by legalization: [lsort $moved_kept]"
}
detailed_placement
check_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed, and the nets of moved or resized cells
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $signature $name] || [dict get $signature $name] ne [net_signature $net]} {
        lappend changed $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placement $name]} continue
    if {[dict get $placement $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend changed $net
        }
    }
}
set changed [lsort -unique $changed]
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "fix: $count buffers at bank inputs, [rsz::hold_buffer_count] hold buffers, [llength $changed] nets routed again"
global_connect
global_route -end_incremental
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

detailed_route -droute_end_iter 20 -verbose 1 -output_drc $reports/fix_route_drc.rpt
write_db $::env(ECO_OBJECTS)/eco_5_route.odb
