# Timing fix of the top's routed ECO, on sign-off's extraction
#
# The top's ECO repairs on placement estimates, which read its AHB-Lite
# paths up to 0.16 ns better than sign-off's extraction of the routed
# result. This round works on that extraction: it shortens delay cells on
# failing paths and sizes cells, and a sized cell that no longer fits in
# place is legalized with every other cell fixed. Only the nets of changed
# cells are routed again.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist
set reports $::env(ECO_REPORTS)

define_corners slow fast
foreach {corner cells sram_view partition_lib} [list \
    slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C $::env(PARTITION_LIB_SLOW) \
    fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C $::env(PARTITION_LIB_FAST)] {
    read_liberty -corner $corner $platform/lib/$cells.lib
    read_liberty -corner $corner ${sram}_$sram_view.lib
    read_liberty -corner $corner $partition_lib
}
read_db $::env(FIX_DATABASE)
source flow/rwv_top/layer_rc.tcl
read_spef -corner slow $::env(FIX_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(FIX_PARASITICS)/fast_1p32V_m40C.spef
set ::clock_tree_built 1
set ::env(RWV_SCAN_EN_FREE) 1
read_sdc constraints/rwv_top.func.sdc
set block [ord::get_db_block]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Pins of each net and master and place of each cell before any edit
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
set_routing_layers -signal $::env(ECO_ROUTE_LAYERS)
foreach {layer adjustment} $::env(ECO_ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Release 1.0's hold repair strung delay cells along the AHB-Lite paths,
# and several of them keep far more hold slack than they need. On a path
# that misses setup, such a cell gets a shorter delay cell of the same
# family, which fits in its place, where the hold slack through it stays
# above 0.25 ns at both corners. Only the cell changes, so the extraction
# of its nets still holds. Paths go out of date with the first change, so
# the candidates are read first.
set candidates {}
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0.05] {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] name] eq "sg13g2_dlygate4sd3_1"} {
            lappend cells [get_full_name $cell] [get_full_name $pin]
        }
    }
    lappend candidates [list [get_full_name [get_property $path endpoint]] $cells]
}
set delay_swaps 0
foreach candidate $candidates {
    lassign $candidate endpoint cells
    foreach {cell pin} $cells {
        if {[get_property [get_pins $endpoint] slack_max] >= 0.05} break
        if {[get_property [get_lib_cells -of_objects [get_cells $cell]] name] ne "sg13g2_dlygate4sd3_1"} continue
        if {[get_property [get_pins $pin] slack_min] < 0.6} continue
        replace_cell [get_cells $cell] sg13g2_dlygate4sd1_1
        if {[get_property [get_pins $pin] slack_min] < 0.25} {
            replace_cell [get_cells $cell] sg13g2_dlygate4sd3_1
            continue
        }
        incr delay_swaps
        puts [format "fix: %s to sg13g2_dlygate4sd1_1, endpoint %s now %.3f ns, hold through it %.3f ns" \
                  $cell $endpoint [get_property [get_pins $endpoint] slack_max] [get_property [get_pins $pin] slack_min]]
    }
}
puts "fix: $delay_swaps delay cells shortened"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Sizing only, since a new buffer's net would be timed on an estimate again
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -skip_buffer_removal -verbose

# Sized cells that overlap no other cell keep their place, the others are
# legalized
set sized {}
foreach inst $locked {
    if {[[$inst getMaster] getName] ne [lindex [dict get $placement [$inst getName]] 0]} {
        lappend sized $inst
    }
}
set moved 0
foreach inst $sized {
    set box [$inst getBBox]
    set overlap 0
    foreach other [$block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            set overlap 1
            break
        }
    }
    if {$overlap} {
        $inst setPlacementStatus PLACED
        incr moved
    }
}
puts "fix: [llength $sized] kept cells sized, $moved of them moved by legalization"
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
puts "fix: 0 buffers at bank inputs, [rsz::hold_buffer_count] hold buffers, [llength $changed] nets routed again"
global_connect
global_route -end_incremental
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 -output_drc $reports/fix_route_drc.rpt
write_db $::env(ECO_OBJECTS)/eco_5_route.odb
