# Bank input slew ECO on the routed partition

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

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty ${sram}_slow_1p08V_125C.lib
read_db $results/6_final.odb
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
set ::env(RWV_SCAN_EN_FREE) 0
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

remove_fillers
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

set count 0
set touched {}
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
    lappend touched [sta::sta_to_db_net $net]
    puts "[get_full_name $driver] -> eco_bank_buffer_$count for [llength $loads] loads"
}

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

foreach net [$block getNets] {
    if {[string match "eco_bank_net_*" [$net getName]]} {
        lappend touched $net
    }
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect
global_route -end_incremental

detailed_route -droute_end_iter 10 \
    -output_drc $reports/eco_route_drc.rpt -verbose 1
check_antennas

filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
check_placement
global_connect

write_db $eco/6_1_fill.odb
file copy -force $results/6_final.sdc $eco/6_1_fill.sdc
puts "eco: $count buffers at bank inputs"
