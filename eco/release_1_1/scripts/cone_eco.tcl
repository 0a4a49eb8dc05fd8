# Functional ECO on a routed database from cone_diff.py's patch
#
# The level's script has read the libraries, the database, sign-off's
# extraction and the SDC, and set eco_patch (the folder of patch.tsv),
# eco_objects, eco_reports, eco_prefix, placement_density, route_layers,
# route_adjustments, reroute_all, route_iterations, setup_margin, hold_margin
# and move_kept (whether a kept cell that repair grew may move rather than
# get its own size back).

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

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

proc inst_signature {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc is_fill {inst} {
    return [string match "sg13g2_fill_*" [[$inst getMaster] getName]]
}

# combinational cells, buffers and ties, which the sweep may remove
proc sweepable {inst} {
    set master [[$inst getMaster] getName]
    if {![string match "sg13g2_*" $master]} {
        return 0
    }
    if {[regexp {^sg13g2_(s?df|sdfbb|dl[lh]|s?lgcp|fill|decap|antenna)} $master]} {
        return 0
    }
    return 1
}

# a net with a port or an input pin of a cell other than a diode
proc net_used {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [net_used $net]} {
            return 0
        }
    }
    return 1
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the port or cell, a clock mux for instance, that a flop's clock comes from
proc scan_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 30} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set next ""
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        if {$next eq ""} {
            return [$driver getName]
        }
        set net $next
    }
    error "clock trace from [$inst getName] is too deep"
}

# the scan pin or port that a chain net leads to, through buffers and delay cells
proc scan_next {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach bterm [$net getBTerms] {
            lappend found [list port $bterm]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst $iterm]
            } elseif {[string match "sg13g2_dll*" $master] && $pin eq "D"} {
                lappend found [list latch $inst $iterm]
            } elseif {[string match "scan_out_buffer_*" [$inst getName]]} {
                lappend found [list port $inst]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $found
}

proc trace_chains {} {
    set chains {}
    for {set k 0} {[$::block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
        set chain {}
        set net [[$::block findBTerm "scan_in\[$k\]"] getNet]
        while 1 {
            set next [scan_next $net]
            set flops [lsearch -all -inline -index 0 $next flop]
            set latches [lsearch -all -inline -index 0 $next latch]
            if {[llength $flops] + [llength $latches] > 1} {
                error "scan chain $k forks after [llength $chain] elements"
            }
            if {[llength $flops]} {
                set inst [lindex $flops 0 1]
                lappend chain $inst
                set net [[$inst findITerm Q] getNet]
            } elseif {[llength $latches]} {
                set inst [lindex $latches 0 1]
                lappend chain $inst
                set net [[$inst findITerm Q] getNet]
            } else {
                break
            }
        }
        lappend chains $chain
    }
    return $chains
}

proc chain_lengths {chains} {
    set lengths {}
    foreach chain $chains {
        set count 0
        foreach inst $chain {
            if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
                incr count
            }
        }
        lappend lengths $count
    }
    return $lengths
}

proc write_step {name} {
    write_db $::eco_objects/$name.odb
    puts "database written: $name.odb"
}

# State before the ECO
set signature [dict create]
foreach net [$block getNets] {
    dict set signature [$net getName] [net_signature $net]
}
set placement [dict create]
set already_dead [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    dict set placement [$inst getName] [inst_signature $inst]
    if {[sweepable $inst] && [drives_nothing $inst]} {
        dict set already_dead [$inst getName] 1
    }
}
puts "before the ECO: [dict size $placement] cells, [dict size $signature] nets, [dict size $already_dead] cells that drive nothing"
puts "scan chains before: [chain_lengths [trace_chains]] flops"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

remove_fillers

# Patch records
set records {}
set handle [open $eco_patch/patch.tsv]
while {[gets $handle line] >= 0} {
    lappend records [split $line "\t"]
}
close $handle

set added {}
set new_flops {}
set siblings [dict create]
foreach record $records {
    switch [lindex $record 0] {
        cell {
            lassign $record kind name master
            lappend added [odb::dbInst_create $block [$db findMaster $master] $eco_prefix$name]
        }
        register {
            lassign $record kind name master group
            set flop [odb::dbInst_create $block [$db findMaster $master] $name]
            lappend added $flop
            lappend new_flops [list $flop $group]
        }
        sibling {
            dict lappend siblings [lindex $record 1] [lindex $record 2]
        }
    }
}

proc new_net {name} {
    set net [$::block findNet $::eco_prefix$name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $::eco_prefix$name]
    }
    return $net
}

proc pin_net {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no cell $inst_name in the database"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "$::eco_prefix${inst_name}_$pin"]
        $iterm connect $net
    }
    return $net
}

# An input port's net past the buffer that the flow put at the port, and
# past the delay cells that hold repair put ahead of that buffer, so that
# new logic reads the port where release 1.0's logic does
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    while {[llength [$net getITerms]] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_buf_*" $master]} {
            set net [[$inst findITerm X] getNet]
        } elseif {[string match "sg13g2_dlygate*" $master]} {
            set net [[$inst findITerm X] getNet]
        } else {
            break
        }
    }
    return $net
}

set inverters [dict create]
set tie_count 0
proc reference_net {reference} {
    set kind [lindex $reference 0]
    switch $kind {
        new {
            return [new_net [lindex $reference 1]]
        }
        net {
            set net [$::block findNet [lindex $reference 1]]
            if {$net eq "NULL"} {
                error "no net [lindex $reference 1] in the database"
            }
            return $net
        }
        inverted {
            set name [lindex $reference 1]
            if {![dict exists $::inverters $name]} {
                set source [$::block findNet $name]
                if {$source eq "NULL"} {
                    error "no net $name in the database"
                }
                set count [dict size $::inverters]
                set inverter [odb::dbInst_create $::block [$::db findMaster sg13g2_inv_1] "$::eco_prefix${count}_inverter"]
                set net [odb::dbNet_create $::block "$::eco_prefix${count}_inverted"]
                [$inverter findITerm A] connect $source
                [$inverter findITerm Y] connect $net
                lappend ::added $inverter
                dict set ::inverters $name $net
            }
            return [dict get $::inverters $name]
        }
        pin {
            return [pin_net [lindex $reference 1] [lindex $reference 2]]
        }
        port {
            return [port_net [lindex $reference 1]]
        }
        const {
            # one tie for each load, placed beside it
            set master [expr {[lindex $reference 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set pin [expr {[lindex $reference 1] ? "L_HI" : "L_LO"}]
            set tie [odb::dbInst_create $::block [$::db findMaster $master] "$::eco_prefix${::tie_count}_tie"]
            set net [odb::dbNet_create $::block "$::eco_prefix${::tie_count}_tie_net"]
            [$tie findITerm $pin] connect $net
            incr ::tie_count
            lappend ::added $tie
            return $net
        }
    }
    error "unknown reference $reference"
}

# Cone cells
foreach record $records {
    switch [lindex $record 0] {
        output {
            lassign $record kind name pin bit
            [[$block findInst $eco_prefix$name] findITerm $pin] connect [new_net $bit]
        }
        input {
            lassign $record kind name pin
            [[$block findInst $eco_prefix$name] findITerm $pin] connect [reference_net [lrange $record 3 end]]
        }
    }
}

# Endpoints move to the new cones.
set cut_nets {}
set removed_registers {}
set endpoint_count 0
foreach record $records {
    if {[lindex $record 0] ne "endpoint"} continue
    lassign $record kind where name pin
    set net [reference_net [lrange $record 4 end]]
    if {$where eq "port"} {
        # the port's buffer takes the new cone
        set driver ""
        foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
            error "output port $name has no buffer to take the new cone"
        }
        set iterm [$driver findITerm A]
    } else {
        set iterm [[$block findInst $name] findITerm $pin]
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend cut_nets $old
    }
    $iterm connect $net
    incr endpoint_count
}
puts "patch: [llength $added] cells added, $endpoint_count endpoints moved to new cones"

# Removed registers leave their scan chain: the next scan pin takes the
# removed flop's scan input.
foreach record $records {
    if {[lindex $record 0] ne "remove"} continue
    set flop [$block findInst [lindex $record 1]]
    set scan_net [[$flop findITerm SCD] getNet]
    foreach next [scan_next [[$flop findITerm Q] getNet]] {
        set iterm [lindex $next end]
        if {[lindex $next 0] eq "port"} {
            set iterm [[lindex $next 1] findITerm A]
        }
        $iterm disconnect
        $iterm connect $scan_net
    }
    foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend cut_nets $net
        }
    }
    lappend removed_registers [list [$flop getName] [[$flop getMaster] getName]]
    odb::dbInst_destroy $flop
}

foreach record $records {
    if {[lindex $record 0] eq "rename"} {
        lassign $record kind old_name new_name
        [$block findInst $old_name] rename $new_name
        puts "register renamed: $old_name -> $new_name"
    }
}

# Sweep
# Cells that drive nothing once the endpoints have moved go, and so do the
# cells before them, until none is left. Diodes go with their net.
set removed $removed_registers
set work {}
foreach net $cut_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend work [[$iterm getInst] getName]
        }
    }
}
while {[llength $work]} {
    set inst [$block findInst [lindex $work end]]
    set work [lrange $work 0 end-1]
    if {$inst eq "NULL" || ![sweepable $inst] || [dict exists $already_dead [$inst getName]]} continue
    if {![drives_nothing $inst]} continue
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs $net
        } else {
            lappend inputs $net
        }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach net $outputs {
        foreach iterm [$net getITerms] {
            set diode [$iterm getInst]
            lappend removed [list [$diode getName] [[$diode getMaster] getName]]
            odb::dbInst_destroy $diode
        }
        odb::dbNet_destroy $net
    }
    foreach net $inputs {
        if {[net_used $net]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend work [[$iterm getInst] getName]
            }
        }
    }
}
# A kept cell's output that now drives nothing, a flop's Q_N for instance,
# is left open: a net with one pin gets no route guide, which stops the
# detailed router (DRT-0222).
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [net_used $net]} continue
    set name [$net getName]
    if {[dict exists $signature $name] && [dict get $signature $name] eq [net_signature $net]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match "sg13g2_antenna*" [[$inst getMaster] getName]]} {
            lappend removed [list [$inst getName] [[$inst getMaster] getName]]
            odb::dbInst_destroy $inst
        } else {
            $iterm disconnect
        }
    }
    odb::dbNet_destroy $net
}
set undriven 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
    set driven 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driven 1
        }
    }
    if {!$driven && [net_used $net]} {
        puts "undriven net after the patch: [$net getName]"
        incr undriven
    }
}
if {$undriven} {
    error "$undriven nets have loads and no driver"
}
puts "sweep: [llength $removed] cells removed"
write_step eco_1_patch

# Placement targets
# Each new cell goes to the mean of the nets it joins, each net's place the
# mean of its other pins: kept cells where they stand, new cells where the
# last round put them. Nets of more than 40 pins pull too little to count.
set fixed_x [dict create]
set fixed_y [dict create]
set fixed_count [dict create]
set members [dict create]
set new_names [dict create]
foreach inst $added {
    dict set new_names [$inst getName] 1
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set name [$net getName]
        if {[dict exists $members $name]} continue
        set pins [$net getITerms]
        if {[llength $pins] > 40} continue
        set sum_x 0
        set sum_y 0
        set count 0
        set movable {}
        foreach pin $pins {
            set other [$pin getInst]
            if {[dict exists $new_names [$other getName]]} {
                lappend movable [$other getName]
            } else {
                lassign [center $other] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
        dict set fixed_x $name $sum_x
        dict set fixed_y $name $sum_y
        dict set fixed_count $name $count
        dict set members $name $movable
    }
}
set cell_nets [dict create]
dict for {name movable} $members {
    foreach cell $movable {
        dict lappend cell_nets $cell $name
    }
}
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set position [dict create]
foreach inst $added {
    dict set position [$inst getName] [list $middle_x $middle_y]
}
for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    dict for {cell nets} $cell_nets {
        set sum_x 0.0
        set sum_y 0.0
        set weight 0
        foreach name $nets {
            set x [dict get $fixed_x $name]
            set y [dict get $fixed_y $name]
            set count [dict get $fixed_count $name]
            foreach other [dict get $members $name] {
                if {$other eq $cell} continue
                lassign [dict get $position $other] other_x other_y
                set x [expr {$x + $other_x}]
                set y [expr {$y + $other_y}]
                incr count
            }
            if {$count == 0} continue
            set sum_x [expr {$sum_x + $x / double($count)}]
            set sum_y [expr {$sum_y + $y / double($count)}]
            incr weight
        }
        if {$weight} {
            dict set next $cell [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
        }
    }
    set position [dict merge $position $next]
}
foreach inst $added {
    lassign [dict get $position [$inst getName]] x y
    set x [expr {min(max(round($x), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(round($y), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Clock, reset and scan enable of new flops
# Reset and scan enable come from the nearest kept flop on the same clock
# and reset, and repair buffers them where they grow too wide. The clock
# comes from the nearest leaf behind the same clock gate, mux or port as
# that flop's, that has fewer than 8 sinks, the Liberty fanout limit that
# the tree was built to, within 80 um. Most leaves are full (212 of 317),
# and the first ECO that hung new flops on the nearest full leaf gave leaves
# of 41 sinks, so where no such leaf is near, the nearest leaf of that
# source gets a twin: a buffer of its size on the same parent net, beside
# the flop, if the parent drives fewer than 8. A leaf of the same scan
# domain is not enough: two new flops of a framer's history once landed on
# ungated leaves, and sign-off's equivalence check failed them.
proc clock_source {net} {
    for {set depth 0} {$depth < 30} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        if {![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    error "clock trace from [$net getName] is too deep"
}
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
# Leaves are the buffers that drive flops' clock pins.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set sink ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && [string match "sg13g2_sdf*" [[[$iterm getInst] getMaster] getName]]} {
            set sink [$iterm getInst]
            break
        }
    }
    if {$sink eq ""} continue
    lappend leaves [list $inst [clock_source $net]]
}
proc hang_on_leaf {flop domain sibling} {
    global block units leaves eco_prefix twins twin_buffers new_names
    lassign [center $flop] x y
    set free_leaf ""
    set free_distance [expr {80 * $units}]
    set near_leaf ""
    set near_distance 1e18
    foreach leaf $leaves {
        lassign $leaf buffer leaf_domain
        if {$leaf_domain ne $domain} continue
        lassign [center $buffer] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        set parent [[$buffer findITerm A] getNet]
        if {$distance < $near_distance && [sink_count $parent] < 8} {
            set near_leaf $buffer
            set near_distance $distance
        }
        if {$distance < $free_distance && [sink_count [[$buffer findITerm X] getNet]] < 8} {
            set free_leaf $buffer
            set free_distance $distance
        }
    }
    if {$free_leaf eq "" && $near_leaf eq ""} {
        # no buffer behind this source: the flop joins its sibling's net
        set leaf_net [[$sibling findITerm CLK] getNet]
        $leaf_net setDoNotTouch 0
        [$flop findITerm CLK] connect $leaf_net
        return
    }
    if {$free_leaf eq ""} {
        set free_leaf [odb::dbInst_create $block [$near_leaf getMaster] "${eco_prefix}clock_leaf_$twins"]
        # A net named as its driver shares that name in the SPEF name map,
        # and sign-off then finds the net without parasitics.
        set leaf_net [odb::dbNet_create $block "${eco_prefix}clock_leaf_net_$twins"]
        $leaf_net setSigType CLOCK
        set parent [[$near_leaf findITerm A] getNet]
        $parent setDoNotTouch 0
        [$free_leaf findITerm A] connect $parent
        [$free_leaf findITerm X] connect $leaf_net
        $free_leaf setLocation [expr {int($x)}] [expr {int($y)}]
        $free_leaf setPlacementStatus PLACED
        lappend twin_buffers $free_leaf
        dict set new_names [$free_leaf getName] 1
        lappend leaves [list $free_leaf $domain]
        incr twins
    }
    # After placement, unchanged nets are dont_touch until repair ends.
    set leaf_net [[$free_leaf findITerm X] getNet]
    $leaf_net setDoNotTouch 0
    [$flop findITerm CLK] connect $leaf_net
}

set twins 0
set twin_buffers {}
set flop_sources [dict create]
foreach entry $new_flops {
    lassign $entry flop group
    lassign [center $flop] x y
    set best ""
    set best_distance 1e18
    foreach name [dict get $siblings $group] {
        set sibling [$block findInst $name]
        if {$sibling eq "NULL"} continue
        lassign [center $sibling] sibling_x sibling_y
        set distance [expr {abs($sibling_x - $x) + abs($sibling_y - $y)}]
        if {$distance < $best_distance} {
            set best $sibling
            set best_distance $distance
        }
    }
    foreach pin {RESET_B SCE} {
        [$flop findITerm $pin] connect [[$best findITerm $pin] getNet]
    }
    dict set flop_sources [$flop getName] [list [clock_source [[$best findITerm CLK] getNet]] $best]
    hang_on_leaf $flop {*}[dict get $flop_sources [$flop getName]]
}
puts "clock: $twins leaf buffers added beside new flops"

# Scan chains
# A chain runs from scan_in[k] through SCD pins, delay cells and the lockup
# latch to scan_out[k]. Each new flop goes in after the nearest chain flop of
# its clock domain whose successor is a flop of that domain too, so that no
# chain gains an end, and none ends on a synchronizer's first stage.
set chains [trace_chains]
set domains [dict create]
foreach chain $chains {
    foreach inst $chain {
        if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
            dict set domains [$inst getName] [scan_domain $inst]
        }
    }
}

# Of the chains with a place within 100 um of the nearest, the shortest
# takes the flop, which keeps the chains' lengths close.
set inserted 0
set lengths [chain_lengths $chains]
foreach entry $new_flops {
    set flop [lindex $entry 0]
    set domain [scan_domain $flop]
    lassign [center $flop] x y
    set nearest {}
    for {set k 0} {$k < [llength $chains]} {incr k} {
        set chain [lindex $chains $k]
        for {set i 0} {$i < [llength $chain] - 1} {incr i} {
            set this [lindex $chain $i]
            set next [lindex $chain [expr {$i + 1}]]
            if {![dict exists $domains [$this getName]] || ![dict exists $domains [$next getName]]} continue
            if {[dict get $domains [$this getName]] ne $domain || [dict get $domains [$next getName]] ne $domain} continue
            lassign [center $this] this_x this_y
            set distance [expr {abs($this_x - $x) + abs($this_y - $y)}]
            if {![dict exists $nearest $k] || $distance < [lindex [dict get $nearest $k] 0]} {
                dict set nearest $k [list $distance $i]
            }
        }
    }
    if {![dict size $nearest]} {
        error "no place in a scan chain of domain $domain for [$flop getName]"
    }
    set closest 1e18
    dict for {k found} $nearest {
        set closest [expr {min($closest, [lindex $found 0])}]
    }
    set best ""
    dict for {k found} $nearest {
        if {[lindex $found 0] > $closest + 100 * $units} continue
        if {$best eq "" || [lindex $lengths $k] < [lindex $lengths [lindex $best 0]]} {
            set best [list $k [lindex $found 1]]
        }
    }
    lassign $best k i
    set next [lindex $chains $k [expr {$i + 1}]]
    set scan_in [$next findITerm SCD]
    set shift_net [$scan_in getNet]
    $scan_in disconnect
    [$flop findITerm SCD] connect $shift_net
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
    }
    $scan_in connect [$q getNet]
    lset chains $k [linsert [lindex $chains $k] [expr {$i + 1}] $flop]
    lset lengths $k [expr {[lindex $lengths $k] + 1}]
    dict set domains [$flop getName] $domain
    incr inserted
}
puts "scan chains after: [chain_lengths [trace_chains]] flops ($inserted new flops)"
write_step eco_2_scan

# Placement of the new cells
# Unchanged nets are dont_touch from here to the end of repair, so that the
# placer's timing-driven sizing and the resizer work only on the nets that
# the ECO made or touched. Kept cells can't be dont_touch, since the resizer
# then fails to buffer a touched net in front of them (RSZ-3006), so it may
# size them too.
set held_nets {}
set unchanged {}
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $signature $name] && [dict get $signature $name] eq [net_signature $net]} {
        lappend unchanged $name
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    } else {
        lappend touched $name
    }
}
puts "placement: [llength $touched] new or touched nets"

# Only the new cells move. Legalizing the connection targets alone packed
# the new cells into the crowded framer area and stretched their nets, so
# a global placement spreads them first, with every kept cell fixed.
set locked {}
set kept_master [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        dict set kept_master $inst [[$inst getMaster] getName]
    }
}
estimate_parasitics -placement
global_placement -skip_initial_place -timing_driven -density $placement_density

# Clock leaves again
# Each new flop takes its leaf again where it now stands, and the twins of
# the earlier choice go. This runs after global placement, for the repair's
# timing, and once more after the last legalization, which moved new flops
# far enough that one twin leaf drove flops 470 um apart (509 ps of clock
# slew at the typical corner).
proc hang_again {} {
    global new_flops twin_buffers new_names leaves twins flop_sources
    foreach entry $new_flops {
        [[lindex $entry 0] findITerm CLK] disconnect
    }
    set count [llength $twin_buffers]
    foreach twin $twin_buffers {
        set net [[$twin findITerm X] getNet]
        dict unset new_names [$twin getName]
        odb::dbInst_destroy $twin
        odb::dbNet_destroy $net
    }
    if {$count} {
        set leaves [lrange $leaves 0 end-$count]
    }
    set twins 0
    set twin_buffers {}
    foreach entry $new_flops {
        set flop [lindex $entry 0]
        hang_on_leaf $flop {*}[dict get $flop_sources [$flop getName]]
    }
    return $count
}
set first_twins [hang_again]
puts "clock: $twins leaf buffers added beside the placed new flops, $first_twins before placement"

# The placer's timing-driven sizing also grows kept cells, which are fixed
# and would overlap their neighbours: they get their own size back.
foreach inst $locked {
    if {[[$inst getMaster] getName] ne [dict get $kept_master $inst]} {
        $inst swapMaster [$db findMaster [dict get $kept_master $inst]]
    }
}
detailed_placement
check_placement
write_step eco_3_place

# Repair of the new and touched nets
# Every net is estimated from placement. Sign-off's extraction read after
# the estimate leaves the new nets without parasitics, and the resizer then
# takes them as ideal wires. Rebuffering strung chains of a dozen buffers
# on the new cones' side paths, so setup repair sizes and swaps only.
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_pin_swap -skip_buffering -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0 -skip_buffer_removal -verbose
foreach net $held_nets {
    $net setDoNotTouch 0
}
# Kept cells that the resizer sized keep the new size where it fits in
# place beside the other kept cells, and get their own master back where it
# doesn't, so that no kept cell moves.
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
    if {[dict exists $new_names [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} continue
    foreach key [bucket_keys [$inst getBBox]] {
        dict lappend buckets $key $inst
    }
}
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set resized_in_place 0
set restored 0
set moved_kept {}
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
        foreach key [bucket_keys $box] {
            dict lappend buckets $key $inst
        }
        incr resized_in_place
    } elseif {$move_kept} {
        $inst setPlacementStatus PLACED
        lappend moved_kept [$inst getName]
    } else {
        $inst swapMaster [$db findMaster $master]
        incr restored
    }
}
puts "repair: $resized_in_place kept cells sized in place, $restored back to their own size"
if {$move_kept} {
    puts "repair: [llength $moved_kept] kept cells sized and moved by legalization: [lsort $moved_kept]"
}
detailed_placement
check_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Final clock leaves, legalized with every other cell fixed
set placed_twins [hang_again]
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $twin_buffers $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
detailed_placement
check_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
puts "clock: $twins leaf buffers beside the legalized new flops, $placed_twins before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_step eco_4_repair

# Route
# Nets whose pins changed, and the nets of moved or resized cells, lose
# their wires; with reroute_all set, every signal net does. The partition's
# ECO changes two nets in five, and routing those around the kept wires
# stood at 77,000 markers after the detailed router's first pass (40
# minutes), where the whole partition routes in 20.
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
    if {![dict exists $placement $name] || [dict get $placement $name] eq [inst_signature $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend changed $net
        }
    }
}
# A detailed route that stopped at a pin without an access point (DRT-1231)
# names the pin. The stage then runs this script again with that pin's net
# in ECO_REROUTE_PINS, whose wires go too, as the router needs.
if {[info exists ::env(ECO_REROUTE_PINS)] && [file exists $::env(ECO_REROUTE_PINS)]} {
    set handle [open $::env(ECO_REROUTE_PINS)]
    foreach name [split [string trim [read $handle]] "\n"] {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL" || [$inst findITerm [string range $name [expr {$slash + 1}] end]] eq "NULL"} {
            error "no pin $name to route again"
        }
        lappend changed [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
        puts "routed again for its pin access: $name"
    }
    close $handle
}
set changed [lsort -unique $changed]
set handle [open $eco_reports/rerouted_nets.txt w]
foreach net $changed {
    puts $handle [$net getName]
}
close $handle
if {$reroute_all} {
    set changed {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend changed $net
        }
    }
}
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "nets routed again: [llength $changed]"
global_connect

# The incremental global route (-start_incremental, -end_incremental) was
# still in maze routing after 19 minutes with 21,000 nets to route, where the
# whole partition routes in 15 seconds, so every net gets a new guide.
# Detailed routing keeps the wires that are left.
set_routing_layers -signal $route_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -allow_congestion -verbose

set route_args [list -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args -output_drc $eco_reports/eco_route_drc.rpt
write_step eco_5_route
