# ECO on the routed partition: setup sizing, bank input slew and fast-corner hold

# Both edits read sign-off's own extraction of the routed database, one SPEF
# a corner.
#
# A hold delay cell in front of a bank input can also drive a long branch to
# other loads, and the estimate at global route reads such a wire low enough
# to pass the bank's 0.595 ns. Here the bank inputs are timed with the flow's
# extraction of the routed database, whose capacitance reads about 12% below
# sign-off's slow corner, so each input within 20% of its limit gets a buffer: for the other loads, next to the driver, or else for the bank
# pin, next to the pin. Only the new buffers move, and only the touched nets
# are routed again.
set results build/rwv_group/results
set eco $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist

define_corners slow fast
foreach {corner cells sram_view} {slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $platform/lib/$cells.lib
    read_liberty -corner $corner ${sram}_$sram_view.lib
}
read_db $results/6_final.odb
source $platform/setRC.tcl
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
set ::clock_tree_built 1
# scan_en free, so that the scan inputs get hold repair with the rest
set ::env(RWV_SCAN_EN_FREE) 1
read_sdc constraints/rwv_group.func.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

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
if {![llength $targets]} {
    puts "no bank input within 20% of its slew limit"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Pins of each net before any edit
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
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

set locked {}
set kept_master [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        dict set kept_master $inst [[$inst getMaster] getName]
    }
}

# Setup sizing
# The flow's estimates read the weakest paths up to 0.2 ns better than
# sign-off's extraction (buffer chains of sg13g2_buf_1 on long wires, and the
# cfg_threshold port paths into the verdict stage's clock gates), so cells are
# sized here on the extraction. A cell that repair grows keeps its new size in
# place where it fits, or else at the nearest free spot within 20 um along
# its row or two rows up or down. Otherwise it gets its own master back.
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
foreach inst [$block getInsts] {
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

# Repair estimates the nets of every cell that it tries, so each pass reads
# the extraction again. That is exact for every net whose pins stayed, and a
# net that kept its pins but changed its driver's size keeps its load. The
# margin covers the routing of the changed nets.
for {set pass 1} {$pass <= 3} {incr pass} {
    repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
    place_grown_cells
    read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
    read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
    puts "sizing pass $pass"
    report_worst_slack -max -digits 3
    report_tns -digits 3
}
set sized [dict create in_place {} moved {} restored {}]
dict for {name status} $grown {
    dict lappend sized $status $name
}
puts "sizing: [llength [dict get $sized in_place]] cells in place, [llength [dict get $sized moved]] moved up to 20 um, [llength [dict get $sized restored]] back to their own size"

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
        -buffer_name eco_bank_buffer_$count -net_name eco_bank_net_$count
    puts "[get_full_name $driver] -> eco_bank_buffer_$count for [llength $loads] loads"
}

# Hold at the fast corner, on sign-off's extraction of the nets as they stand
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -verbose

detailed_placement
check_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# nets whose pins changed, and the nets of resized or moved cells
set changed {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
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
puts "nets routed again: [llength $changed]"
global_connect
global_route -end_incremental

set route_args [list -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_args -output_drc $reports/eco_route_drc.rpt
# New long wires can break the antenna rule: repair and route again.
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    if {![string is integer -strict $violations]} {
        error "check_antennas gave no count: $violations"
    }
    puts "antenna round $round: $violations violating nets"
    if {$violations == 0} {
        break
    }
    repair_antennas
    detailed_route {*}$route_args -output_drc $reports/eco_route_drc_$round.rpt
}

filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
check_placement
global_connect

write_db $eco/6_1_fill.odb
file copy -force $results/6_final.sdc $eco/6_1_fill.sdc
puts "eco: $count buffers at bank inputs, [rsz::hold_buffer_count] hold buffers"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
