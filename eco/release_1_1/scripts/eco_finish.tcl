# Antenna repair and fill of an ECO's routed database
#
# repair_antennas crashed on the partition's ECO, in a fresh session too
# (a segmentation fault in its diode placement, and with the database read
# back from DEF in its wire builder), so the diodes are put in here: one
# sg13g2_antennanp beside each violating gate pin, legalized with every other
# cell fixed, and the net routed again.

set objects $::env(ECO_OBJECTS)
set reports $::env(ECO_REPORTS)
read_db $objects/eco_5_route.odb
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# violating pins of each net in a check_antennas report
proc violating_pins {report} {
    set found [dict create]
    set handle [open $report]
    set net ""
    set pin ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match "*(VIOLATED)*" $line]} {
            if {$net eq "" || $pin eq ""} {
                error "violation outside a net and pin in $report: $line"
            }
            dict set found $net $pin 1
        }
    }
    close $handle
    return $found
}

set_routing_layers -signal $::env(ECO_ROUTE_LAYERS)
foreach {layer adjustment} $::env(ECO_ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set route_args [list -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1]
set diodes 0
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $reports/antenna_$round.rpt]
    if {![string is integer -strict $violations]} {
        error "check_antennas gave no count: $violations"
    }
    puts "antenna round $round: $violations violating nets"
    if {$violations == 0} {
        break
    }
    set pins [violating_pins $reports/antenna_$round.rpt]
    if {[dict size $pins] != $violations} {
        error "the antenna report lists [dict size $pins] violating nets, the check counted $violations"
    }

    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    dict for {net_name gates} $pins {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "no net $net_name"
        }
        foreach gate [dict keys $gates] {
            set slash [string last / $gate]
            set inst [$block findInst [string range $gate 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "no cell for pin $gate"
            }
            set pin [$inst findITerm [string range $gate [expr {$slash + 1}] end]]
            if {$pin eq "NULL"} {
                error "no pin $gate"
            }
            # beside the pin itself, which on a bank lies far from its origin
            set box [$pin getBBox]
            incr diodes
            set name eco11_antenna_$diodes
            for {set suffix 1} {[$block findInst $name] ne "NULL"} {incr suffix} {
                set name eco11_antenna_${diodes}_$suffix
            }
            set diode [odb::dbInst_create $block $diode_master $name]
            [$diode findITerm A] connect $net
            $diode setLocation [$box xMin] [$box yMin]
            $diode setPlacementStatus PLACED
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_placement
    check_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    global_route -end_incremental
    detailed_route {*}$route_args -output_drc $reports/eco_route_drc_$round.rpt
}
puts "antenna check after repair: [check_antennas] violating nets, $diodes diodes added"

filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
check_placement
global_connect

write_db $::env(ECO_RESULTS)/6_1_fill.odb
file copy -force $::env(ECO_BASE)/6_1_fill.sdc $::env(ECO_RESULTS)/6_1_fill.sdc
