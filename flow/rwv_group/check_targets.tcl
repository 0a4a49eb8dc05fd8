# Floorplan and scan targets, held against the placed partition and the flow's settings

set results build/rwv_group/results
if {[info exists ::env(CHECK_RESULTS)]} {
    set results $::env(CHECK_RESULTS)
}
set config flow/rwv_group/config.mk
if {[info exists ::env(CHECK_CONFIG)]} {
    set config $::env(CHECK_CONFIG)
}
set failures {}

proc fail {message} {
    lappend ::failures $message
}

# targets
set utilization_target 52.0
set utilization_tolerance 3.0
set placed_utilization_max 65.0
set west_column 330.0
set strip_cells_max 50
set chain_count 4
set top_signal_layer Metal5
set supply_pin_layer TopMetal1

# utilization at the floorplan, scan flops in
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $results/2_floorplan.odb
set block [[$floorplan_db getChip] getBlock]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc utilization {block} {
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}

set floorplan_utilization [utilization $block]
puts [format "utilization at the floorplan: %.1f%%" $floorplan_utilization]
if {abs($floorplan_utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization at the floorplan is %.1f%%, target %.0f%%" $floorplan_utilization $utilization_target]
}
odb::dbDatabase_destroy $floorplan_db

read_db $results/3_place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

set placed_utilization [utilization $block]
puts [format "utilization after placement: %.1f%%" $placed_utilization]
if {$placed_utilization > $placed_utilization_max} {
    fail [format "utilization after placement is %.1f%%, above %.0f%%" $placed_utilization $placed_utilization_max]
}

# banks: west column free, lower row mirrored with pins up, upper row pins down
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set banks 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr banks
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] - [$core xMin] < $west_column * $units} {
        fail "macro $name reaches into the west column"
    }
    set lower [expr {[$box yMax] < $middle}]
    set orientation [$inst getOrient]
    if {$lower && $orientation ne "MX"} {
        fail "macro $name in the lower row is $orientation, expected MX"
    }
    if {!$lower && $orientation ne "R0"} {
        fail "macro $name in the upper row is $orientation, expected R0"
    }
}
if {$banks != 4} {
    fail "$banks macros placed, expected 4"
}

# no logic between the banks and the south and north edges
set bank_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend bank_boxes [$inst getBBox]
    }
}
if {[llength $bank_boxes]} {
    set bank_x0 [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box xMin}]]
    set bank_y0 [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box yMin}]]
    set bank_y1 [tcl::mathfunc::max {*}[lmap box $bank_boxes {$box yMax}]]
    set outside 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        set box [$inst getBBox]
        if {[$box xMax] > $bank_x0 && ([$box yMax] <= $bank_y0 || [$box yMin] >= $bank_y1)} {
            incr outside
        }
    }
    puts "cells beside the banks' outer edges: $outside"
    if {$outside > $strip_cells_max} {
        fail "$outside cells between the banks and the south or north edge, at most $strip_cells_max"
    }
}

# pins: side and order
proc pin_position {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
}

proc check_edge {block names edge} {
    set die [$block getDieArea]
    set previous -1
    foreach name $names {
        set position [pin_position $block $name]
        if {$position eq ""} {
            fail "pin $name is missing"
            continue
        }
        lassign $position x y layer
        set on_edge [expr {$edge eq "south" ? abs($y - [$die yMin]) < 2000 : abs($y - [$die yMax]) < 2000}]
        if {!$on_edge} {
            fail "pin $name is not on the $edge edge"
        }
        if {$x <= $previous} {
            fail "pin $name is out of order on the $edge edge"
        }
        if {$layer ne "Metal4"} {
            fail "pin $name is on $layer"
        }
        set previous $x
    }
}

set south {}
for {set t 7} {$t >= 0} {incr t -1} {
    lappend south "rd_data\[$t\]" "rd_valid\[$t\]"
    if {$t == 4} {
        lappend south rck
    }
}
for {set i 15} {$i >= 0} {incr i -1} {
    lappend south "we_data\[$i\]"
}
lappend south "we_track\[2\]" "we_track\[1\]" "we_track\[0\]" we_valid
check_edge $block $south south

# lanes and rck in the west part of the south edge
foreach name [lrange $south 0 16] {
    lassign [pin_position $block $name] x
    if {$x - [$die xMin] > $west_column * $units} {
        fail "lane pin $name lies east of the west column"
    }
}

set north {clk_core rst_n rpt_valid rpt_ready}
foreach {bus width} {rpt_set 8 rpt_track 3 rpt_mismatch 9 rpt_flags 6 rpt_age 4 cfg_enable 0 cfg_threshold 9 group_id 2 scan_clk 0 scan_en 0 scan_mode 0 scan_in 4 scan_out 4} {
    if {$width == 0} {
        lappend north $bus
        continue
    }
    for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
        lappend north "$bus\[$i\]"
    }
}
check_edge $block $north north

# supply pins on TopMetal1 only
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        fail "no block pin for $net"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                fail "$net has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}

# scan: every flop a scan flop, four chains that hold each flop once
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ([string match "sg13g2_dllrq*" $master] && $pin eq "D")} {
                lappend found [list cell $inst]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master]} {
        if {$master ni {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}} {
            fail "flop [$inst getName] is $master, not a scan flop"
        }
        dict set flops [$inst getName] 0
    }
}

set chained 0
for {set k 0} {$k < $chain_count} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$k\] is not connected"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $k splits or ends without a port after $length flops"
            break
        }
        lassign [lindex $loads 0] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$k\]"} {
                fail "chain $k ends on $target"
            }
            break
        }
        if {[string match "sg13g2_dllrq*" [[$target getMaster] getName]] && [string match "*stage1*" $last]} {
            fail "chain $k feeds its lockup latch from a synchronizer's first stage ($last)"
        }
        set name [$target getName]
        if {[dict exists $flops $name]} {
            if {[dict get $flops $name]} {
                fail "flop $name is in two chains"
                break
            }
            dict set flops $name 1
            incr length
            set last $name
        }
        set net [[$target findITerm Q] getNet]
    }
    if {[string match "*stage1*" $last]} {
        fail "chain $k ends on a synchronizer's first stage ($last)"
    }
    puts "scan chain $k: $length flops, last $last"
    incr chained $length
}
if {$chained != [dict size $flops]} {
    fail "[expr {[dict size $flops] - $chained}] flops are in no chain"
}

# routing layers
set text [read [open $config]]
foreach {variable expected} [list MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER $top_signal_layer] {
    if {![regexp "export $variable = (\\S+)" $text -> value] || $value ne $expected} {
        fail "$variable is not $expected in $config"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
                fail "pin [$bterm getName] is above $top_signal_layer"
            }
        }
    }
}

if {[llength $failures]} {
    puts "TARGET CHECKS FAILED"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "TARGET CHECKS PASSED"
