# Flat timing of rwv_top with its partitions, one corner a session
# Run from the project root by flat_timing.sh, which sets the FLAT_* variables.

set corner $env(FLAT_CORNER)
# func: the functional SDC, with the clk_core tree judged too; capture: test
# capture (scan_mode 1, scan_en 0), where slack alone is judged
set mode $env(FLAT_MODE)
if {$mode ni {func capture}} {
    puts "FLAT FAIL: mode $mode is neither func nor capture"
    exit 1
}
set insertion_limit $env(FLAT_INSERTION)
set skew_limit $env(FLAT_SKEW)

# libraries of the corner
# The standard cells come from the flow's platform, as in the flow and in
# sign-off. The kit's own copy in libs.ref is a later revision whose delays
# differ by a few per cent, which read route 3's hclk port path 0.12 ns worse
# than sign-off did. The platform holds the partition's SRAM too; the top's
# queue bank is only in the kit.
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_names [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $corner_names $corner] cell_view sram_view
read_liberty $platform/$cell_view.lib
read_liberty $platform/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_view.lib
read_liberty $kit/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_view.lib

# netlists, linked through the partition instances
foreach netlist $env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design rwv_top
set partitions {}
foreach instance [get_cells -filter "ref_name == rwv_group" *] {
    lappend partitions [get_full_name $instance]
}
if {[llength $partitions] == 0} {
    puts "FLAT FAIL: rwv_top holds no rwv_group instance"
    exit 1
}

# parasitics, the partition's SPEF once for each instance
read_spef $env(FLAT_TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $env(FLAT_GROUP_SPEF)
}

# A driver with loads and no parasitics means that a SPEF does not belong to
# its netlist. Drivers of floating outputs are listed too and are skipped.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![string match "*Found * unannotated drivers*" $annotation]} {
    puts "FLAT FAIL: no parasitic annotation report"
    exit 1
}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend unannotated $name
    }
}

# The top's SDC of the mode, with clocks propagated
set clock_tree_built 1
source $env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's SDC sees each partition through its abstract, so the partition's
# own crossing bounds between rck and clk_core are added here, by the same
# value as in the partition's SDC. Without them the FIFO pointers would be
# timed as synchronous paths.
set file [open $env(FLAT_GROUP_SDC)]
set group_sdc [read $file]
close $file
if {![regexp -line {^set crossing_max ([0-9.]+)} $group_sdc -> crossing_max]} {
    puts "FLAT FAIL: no crossing_max in $env(FLAT_GROUP_SDC)"
    exit 1
}
foreach rck [get_clocks -quiet rck*] {
    set_max_delay $crossing_max -ignore_clock_latency -from $rck -to [get_clocks clk_core]
    set_false_path -hold -from $rck -to [get_clocks clk_core]
    set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks clk_core] -to $rck
    set_false_path -hold -from [get_clocks clk_core] -to $rck
}

# Worst and total negative slack by capture clock, from the worst path to
# every endpoint. Each path's launch and capture pins are kept for the pair
# skew below. Path ends are read at once, since the next timing query frees
# them.
proc paths_by_clock {delay} {
    set ends [dict create]
    set pairs {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set clock unclocked
        catch {set clock [get_name [$path_end target_clk]]}
        set slack [expr {[$path_end slack] * 1e9}]
        set endpoint [get_full_name [$path_end pin]]
        set launch [get_full_name [[[$path_end path] start_path] pin]]
        # Port names are the only ones without a slash.
        set row $clock
        if {[string first / $endpoint] < 0 || [string first / $launch] < 0} {
            set row "$clock ports"
        }
        set key [list $row $endpoint]
        if {![dict exists $ends $key] || $slack < [dict get $ends $key]} {
            dict set ends $key $slack
        }
        if {$clock eq "clk_core"} {
            set capture ""
            catch {set capture [get_full_name [[$path_end target_clk_path] pin]]}
            lappend pairs [list [file dirname $launch] [file dirname $capture]]
        }
    }
    set result [dict create]
    dict for {key slack} $ends {
        lassign $key clock endpoint
        if {![dict exists $result $clock]} {
            dict set result $clock [list $slack 0.0 0 $endpoint]
        }
        lassign [dict get $result $clock] wns tns count worst
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr count
        }
        if {$slack < $wns} {
            set wns $slack
            set worst $endpoint
        }
        dict set result $clock [list $wns $tns $count $worst]
    }
    return [list $result $pairs]
}
lassign [paths_by_clock max] setup setup_pairs
lassign [paths_by_clock min] hold hold_pairs

proc tcl::mathfunc::sum {args} {
    set total 0.0
    foreach value $args {
        set total [expr {$total + $value}]
    }
    return $total
}

if {$mode eq "func"} {
    # clk_core arrival at every flop and macro clock pin, by level. Every core
    # sink is a rising-edge one, which the latency report below confirms. The
    # scan lockup latches hang early on the tree on purpose and are left out, as
    # are the clock gates.
    set regions [dict create top {}]
    foreach partition $partitions {
        dict set regions $partition {}
    }
    set unclocked {}
    set arrivals [dict create]
    foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]
            || abs($late) > 1e6 || abs($early) > 1e6} {
            lappend unclocked $name
            continue
        }
        set region top
        foreach partition $partitions {
            if {[string match $partition/* $name]} {
                set region $partition
            }
        }
        dict lappend regions $region [list $late $early $name]
        dict set arrivals [file dirname $name] [list $late $early]
    }
    with_output_to_variable latency_report { report_clock_latency -clock clk_core }
    if {![string match "*Clock clk_core*" $latency_report]} {
        puts "FLAT FAIL: no clock latency report for clk_core"
        exit 1
    }
    set inverted [regexp {rise -> fall|fall -> rise} $latency_report]

    # Pair skew on the worst path to each flop and macro, from the same
    # arrivals. Paths from or to a port, a clock gate or a lockup latch are left
    # out.
    proc worst_pair {pairs arrivals} {
        set worst {}
        foreach pair $pairs {
            lassign $pair launch capture
            if {![dict exists $arrivals $launch] || ![dict exists $arrivals $capture]} continue
            foreach side {0 1} {
                set skew [expr {abs([lindex [dict get $arrivals $capture] $side]
                                    - [lindex [dict get $arrivals $launch] $side])}]
                if {$worst eq "" || $skew > [lindex $worst 0]} {
                    set worst [list $skew $launch $capture]
                }
            }
        }
        return $worst
    }
    set pairs [dict create setup [worst_pair $setup_pairs $arrivals] hold [worst_pair $hold_pairs $arrivals]]
}

# report
set misses {}
puts ""
puts "flat timing, $corner corner: rwv_top with [llength $partitions] partitions ([join $partitions {, }]), [dict get {func {functional mode} capture {test capture}} $mode]"
if {[llength $unannotated] > 0} {
    puts "[llength $unannotated] driven nets without parasitics, e.g. [join [lrange $unannotated 0 4] {, }]"
    lappend misses "parasitics missing on [llength $unannotated] nets"
}

# Port paths count from the mean arrival of their clock's registers, which
# flat takes over the partitions' flops too, where sign-off sees only the
# top's. They are listed apart, so that a port budget shows on its own row,
# and judged like the rest: with the top's registers aimed at the middle of
# the partitions' flops the two references differ by a few picoseconds.
puts ""
puts [format "%-16s %10s %11s %8s %10s %11s %8s" "capture" "setup WNS" "setup TNS" "failing" "hold WNS" "hold TNS" "failing"]
set worst_ends {}
foreach clock [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
    set row {}
    foreach figures [list $setup $hold] check {setup hold} {
        if {[dict exists $figures $clock]} {
            lassign [dict get $figures $clock] wns tns count worst
            lappend row [format "%10.3f %11.3f %8d" $wns $tns $count]
            if {$count > 0} {
                lappend worst_ends "worst $check endpoint on $clock: $worst"
                lappend misses "$check on $clock"
            }
        } else {
            lappend row [format "%10s %11s %8s" - - -]
        }
    }
    puts [format "%-16s %s %s" $clock {*}$row]
}
foreach line $worst_ends {
    puts $line
}

if {$mode eq "func"} {
    puts ""
    puts "clk_core arrival from the clk_core pin (ns), late and early"
    puts [format "%-10s %7s %9s %9s %9s %9s %9s" level sinks "late min" "late max" "early min" "early max" "mean"]
    set all_late {}
    set all_early {}
    set latest {}
    dict for {region sinks} $regions {
        if {[llength $sinks] == 0} {
            puts [format "%-10s %7d" $region 0]
            lappend misses "no clk_core sink in $region"
            continue
        }
        set late [lmap sink $sinks {lindex $sink 0}]
        set early [lmap sink $sinks {lindex $sink 1}]
        lappend all_late {*}$late
        lappend all_early {*}$early
        set last [lindex [lsort -real -index 0 $sinks] end]
        if {$latest eq "" || [lindex $last 0] > [lindex $latest 0]} {
            set latest $last
        }
        set mean [expr {([tcl::mathfunc::sum {*}$late] + [tcl::mathfunc::sum {*}$early]) / (2.0 * [llength $sinks])}]
        puts [format "%-10s %7d %9.3f %9.3f %9.3f %9.3f %9.3f" $region [llength $sinks] \
                  [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
                  [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] $mean]
    }
    if {[llength $all_late] > 0} {
        puts [format "mean over every sink %.3f ns, the port reference here" \
                  [expr {([tcl::mathfunc::sum {*}$all_late] + [tcl::mathfunc::sum {*}$all_early]) / (2.0 * [llength $all_late])}]]
    }
    if {[llength $unclocked] > 0} {
        puts "[llength $unclocked] clk_core sinks without an arrival, e.g. [join [lrange $unclocked 0 4] {, }]"
        lappend misses "clk_core reaches no arrival at [llength $unclocked] sinks"
    }
    if {$inverted} {
        puts $latency_report
        lappend misses "clk_core reaches some sinks inverted, which this report does not measure"
    }

    if {[llength $all_late] > 0} {
        set insertion [tcl::mathfunc::max {*}$all_late]
        set late_spread [expr {$insertion - [tcl::mathfunc::min {*}$all_late]}]
        set early_spread [expr {[tcl::mathfunc::max {*}$all_early] - [tcl::mathfunc::min {*}$all_early]}]
        set spread [expr {max($late_spread, $early_spread)}]
        puts ""
        puts [format "insertion %.3f ns at %s (limit %.3f)" $insertion [lindex $latest 2] $insertion_limit]
        puts [format "spread of the arrivals %.3f ns late, %.3f ns early (limit %.3f)" \
                  $late_spread $early_spread $skew_limit]
        if {$insertion > $insertion_limit} {
            lappend misses [format "insertion %.3f ns" $insertion]
        }
        if {$spread > $skew_limit} {
            lappend misses [format "arrival spread %.3f ns" $spread]
        }
    }
    dict for {check pair} $pairs {
        if {$pair eq ""} {
            puts "no clk_core $check path between two flops or macros"
            lappend misses "no $check pair skew"
            continue
        }
        lassign $pair skew launch_pin capture_pin
        puts [format "worst %s pair skew %.3f ns, %s to %s (limit %.3f)" $check $skew $launch_pin $capture_pin $skew_limit]
        if {$skew > $skew_limit} {
            lappend misses [format "%s pair skew %.3f ns" $check $skew]
        }
    }
}

puts ""
if {[llength $misses] > 0} {
    puts "FLAT FAIL: [join $misses {; }]"
    exit 1
}
puts "FLAT PASS"
