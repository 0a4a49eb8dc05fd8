# Fourth timing fix on sign-off's extraction: weak drivers on the failing paths
#
# Every path that the third round left failing, from cfg_threshold into
# track 1's verdict registers and their clock gate, passes two new cells that
# drive long nets at the smallest size (an o21ai_1 at 32 fF and 0.52 ns, a
# nand4_1 at 24 fF and 0.44 ns), which the third round's repair left alone.
# Such a driver gets the next size where that fits near its place, as in the
# third round, or else a buffer beside it that takes all its loads. A pin
# over its capacitance limit gets the same buffer. No placed cell moves but
# those that grow.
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
set ::env(RWV_SCAN_EN_FREE) 1
read_sdc constraints/rwv_group.func.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# pins of each net and place of each cell before any edit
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

remove_fillers

# every placed cell fixed
set locked {}
set kept_master [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    dict set kept_master $inst [[$inst getMaster] getName]
}

set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# Grown cells
# A cell that repair grew keeps its new size in place where it fits, or else
# at the nearest free spot within 20 um along its row or two rows up or
# down, which its wires follow at little cost. Otherwise it gets its own
# master back.
set bucket_width [expr {20 * $units}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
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
foreach inst $locked {
    foreach key [bucket_keys [$inst getBBox]] {
        dict lappend buckets $key $inst
    }
}
set row_spans [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}
proc fits_here {inst} {
    set box [$inst getBBox]
    set inside 0
    if {[dict exists $::row_spans [$box yMin]]} {
        foreach span [dict get $::row_spans [$box yMin]] {
            if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
                set inside 1
            }
        }
    }
    if {!$inside} {
        return 0
    }
    foreach key [bucket_keys $box] {
        if {![dict exists $::buckets $key]} continue
        foreach other [dict get $::buckets $key] {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                return 0
            }
        }
    }
    return 1
}
set grown [dict create]
proc place_grown_cells {} {
    foreach inst $::locked {
        set master [dict get $::kept_master $inst]
        if {[[$inst getMaster] getName] eq $master} continue
        if {[fits_here $inst]} {
            if {![dict exists $::grown [$inst getName]] || [dict get $::grown [$inst getName]] ne "moved"} {
                dict set ::grown [$inst getName] in_place
            }
            continue
        }
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        $inst setPlacementStatus PLACED
        set best {}
        foreach rows {0 -1 1 -2 2} {
            set row_y [expr {$y + $rows * $::row_height}]
            if {![dict exists $::row_orient $row_y]} continue
            $inst setOrient [dict get $::row_orient $row_y]
            for {set step 0} {$step * $::site_width <= 20 * $::units} {incr step} {
                set distance [expr {$step * $::site_width + abs($rows) * $::row_height}]
                if {[llength $best] && $distance >= [lindex $best 0]} break
                foreach offset [list [expr {-$step * $::site_width}] [expr {$step * $::site_width}]] {
                    $inst setLocation [expr {$x + $offset}] $row_y
                    if {[fits_here $inst]} {
                        set best [list $distance [expr {$x + $offset}] $row_y [dict get $::row_orient $row_y]]
                        break
                    }
                }
            }
        }
        if {[llength $best]} {
            lassign $best distance new_x new_y new_orient
            $inst setOrient $new_orient
            $inst setLocation $new_x $new_y
            foreach key [bucket_keys [$inst getBBox]] {
                dict lappend ::buckets $key $inst
            }
            dict set ::grown [$inst getName] moved
        } else {
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst swapMaster [[ord::get_db] findMaster $master]
            dict set ::grown [$inst getName] restored
        }
        $inst setPlacementStatus LOCKED
    }
}


# drivers on the failing paths whose output slew is over 0.3 ns
set weak [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.1] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        if {[string first / [get_full_name $pin]] < 0} continue
        set cell [get_cells -of_objects $pin]
        if {[regexp {^sg13g2_(s?df|dl|s?lgcp)} [get_property [get_lib_cells -of_objects $cell] name]]} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= 0.3} continue
        dict set weak [get_full_name $pin] $slew
    }
}
puts "fix: [dict size $weak] weak drivers on paths under 0.1 ns: [lsort [dict keys $weak]]"

# pins over their capacitance limit
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set text [sta::redirect_string_end]
set overloaded {}
foreach line [split $text "\n"] {
    if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        lappend overloaded $name
    }
}
set overloaded [lsort -unique $overloaded]
puts "fix: [llength $overloaded] pins over their capacitance limit: $overloaded"

# next size of a master, or none
proc next_size {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> base size]} {
        return ""
    }
    set best ""
    set best_size 1000
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            if {[regexp "^${base}_(\[0-9\]+)\$" [$other getName] -> other_size]
                && $other_size > $size && $other_size < $best_size} {
                set best [$other getName]
                set best_size $other_size
            }
        }
    }
    return $best
}

dict for {name slew} $weak {
    set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
    set larger [next_size [[$inst getMaster] getName]]
    if {$larger ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $larger]
    }
}
place_grown_cells
set sized {}
dict for {name status} $grown {
    dict lappend sized $status $name
}
foreach status {in_place moved restored} {
    if {![dict exists $sized $status]} {
        dict set sized $status {}
    }
}
puts "fix: [llength [dict get $sized in_place]] kept cells sized in place, [llength [dict get $sized restored]] back to their own size"
puts "fix: [llength [dict get $sized moved]] kept cells sized and moved up to 20 um: [lsort [dict get $sized moved]]"

# A buffer beside each weak driver that kept its size, and each overloaded pin
set buffered 0
set targets $overloaded
dict for {name slew} $weak {
    set inst_name [[[sta::sta_to_db_pin [get_pins $name]] getInst] getName]
    if {![dict exists $grown $inst_name] || [dict get $grown $inst_name] eq "restored"} {
        lappend targets $name
    }
}
foreach name [lsort -unique $targets] {
    set cell [expr {$name in $overloaded ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr buffered
    insert_buffer -net $net -load_pins $loads -buffer_cell $cell \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name eco11_drive_buffer_$buffered -net_name eco11_drive_net_$buffered
    puts "fix: $name drives [llength $loads] loads through eco11_drive_buffer_$buffered"
}
puts "fix: $buffered drive buffers"
report_worst_slack -max -digits 3
report_tns -digits 3
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -skip_buffer_removal -verbose

detailed_placement
check_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# nets whose pins changed, and the nets of resized cells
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
puts "fix: 0 buffers at bank inputs, [rsz::hold_buffer_count] hold buffers, [llength $changed] nets routed again"
global_connect
global_route -end_incremental

detailed_route -droute_end_iter 20 -verbose 1 -output_drc $reports/fix_route_drc.rpt
write_db $::env(ECO_OBJECTS)/eco_5_route.odb

