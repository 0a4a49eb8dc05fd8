# Clock nets split to Liberty's fanout of 8 and to the clock slew target

# The tree builder leaves the root of a small gated tree with up to 16 loads,
# because it buffers only the H-tree levels that are long enough. Such a net
# gets a copy of its driver for the half of its loads on one side, so no sink
# gets another level, and a net that a gate, a mux or a port drives gets a
# buffer for each half. A buffered net whose slowest register or bank clock
# pin is above 0.2 ns at any corner is split too: sign-off allows 150 ps at
# the typical corner, about 0.2 ns at the slow one.

set clock_fanout_max 8
set clock_slew_max 0.2

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# slowest register or bank clock pin on the net, 0 if it has none
proc clock_slowest_pin {net} {
    set worst 0.0
    foreach iterm [clock_loads $net] {
        if {[[$iterm getMTerm] getName] ni {CLK A_CLK}} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin in {NULL {}}} continue
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Loads sorted along the wider side of their spread, then cut in two.
proc clock_halves {loads} {
    set points {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$spread_x >= $spread_y ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]
    set middle [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

proc clock_centre {loads} {
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $loads]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A new driver for some loads of a net, placed amid them
proc clock_branch {block master input_net loads name} {
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    set input_pin {}
    set output_pin {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            set input_pin [$mterm getName]
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            set output_pin [$mterm getName]
        }
    }
    [$inst findITerm $input_pin] connect $input_net
    [$inst findITerm $output_pin] connect $net
    lassign [clock_centre $loads] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc split_clock_nets {fanout_max slew_max} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set branch_master [$db findMaster sg13g2_buf_8]
    set count 0
    for {set round 1} {$round <= 4} {incr round} {
        estimate_parasitics -placement
        set split 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set loads [clock_loads $net]
            if {[llength $loads] < 2} continue
            set driver [clock_driver $net]
            set buffered [expr {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]}]
            set slew [clock_slowest_pin $net]
            if {[llength $loads] <= $fanout_max && !($buffered && $slew > $slew_max)} continue
            lassign [clock_halves $loads] first second
            set reason [format "%d loads, %.3f ns" [llength $loads] $slew]
            if {$buffered} {
                # copy of the driver, on the driver's own input
                set source [$driver getInst]
                set input_net {}
                foreach iterm [$source getITerms] {
                    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                        set input_net [$iterm getNet]
                    }
                }
                clock_branch $block [$source getMaster] $input_net $second clock_split_[incr count]
                puts "clock split: [$net getName] ($reason), copy of [$source getName]"
            } else {
                clock_branch $block $branch_master $net $first clock_split_[incr count]
                clock_branch $block $branch_master $net $second clock_split_[incr count]
                puts "clock split: [$net getName] ($reason), two buffers"
            }
            incr split
        }
        puts "clock split round $round: $split nets"
        if {$split == 0} {
            break
        }
    }
    return $count
}

set clock_split_cells [split_clock_nets $clock_fanout_max $clock_slew_max]
puts "clock split: $clock_split_cells cells added"
