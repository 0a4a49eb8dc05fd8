# Timing fix on the routed ECO database, on sign-off's extraction
#
# Setup repair sizes the cells that the ECO added and nothing else, so that
# no kept cell changes. Hold repair may buffer any net, since every wire was
# routed again by the ECO and hold can move on unchanged paths too. The bank
# inputs get release 1.0's slew fix. Only new and resized cells move, and
# only the touched nets are routed again.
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

# Kept cells, those of the start database, are fixed, and dont_touch while
# setup repair sizes. Hold repair then runs without dont_touch, since the
# resizer can't buffer a net in front of a dont_touch cell (RSZ-3006).
set start [dict create]
set handle [open $::env(FIX_START_CELLS)]
while {[gets $handle line] >= 0} {
    dict set start [lindex [split $line "\t"] 0] 1
}
close $handle
set locked {}
set free 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $start [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
        lappend locked $inst
    } else {
        incr free
    }
}
puts "fix: [llength $locked] kept cells fixed, $free added cells free"

repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose
foreach inst $locked {
    $inst setDoNotTouch 0
}
set masters [dict create]
foreach inst $locked {
    dict set masters $inst [[$inst getMaster] getName]
}
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -skip_buffer_removal -verbose
set restored 0
foreach inst $locked {
    if {[[$inst getMaster] getName] ne [dict get $masters $inst]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $masters $inst]]
        incr restored
    }
}
puts "fix: $restored kept cells that hold repair sized got their own size back"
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
