# Readback lane skew and rck insertion at the capture flops, one corner a session
# Run from the project root by lane_report.sh, which sets the LANE_* variables.

set level $env(LANE_LEVEL)
set corner $env(LANE_CORNER)
set window $env(LANE_WINDOW)
set insertion_limit $env(LANE_INSERTION)
set estimate [expr {$env(LANE_SPEFS) eq ""}]

# libraries of the corner
# The flow's and the sign-off's standard-cell Liberty is the platform's; the
# kit's copy in libs.ref is a later revision with other delays. The queue
# bank's view is only in the kit.
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_names [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $corner_names $corner] cell_view sram_view
read_liberty $platform/$cell_view.lib
read_liberty $platform/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_view.lib
read_liberty $kit/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_view.lib

# design and parasitics
if {$estimate} {
    # Before the tree there is no SPEF: wires are estimated from placement.
    read_db $env(LANE_DB)
    source $env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
} else {
    foreach netlist $env(LANE_NETLISTS) {
        read_verilog $netlist
    }
    link_design $env(LANE_DESIGN)
    # each entry: instance path (empty for the top) and SPEF
    foreach {instance spef} $env(LANE_SPEFS) {
        if {$instance eq "-"} {
            read_spef $spef
        } else {
            read_spef -path $instance $spef
        }
    }
}

# The committed SDC gives clocks, case analysis and drivers. The lanes then
# get a zero input delay on both edges, so that a data arrival is the path
# delay from the pin. Before the tree the clocks are still propagated, through
# the placed clock net.
set clock_tree_built [expr {!$estimate}]
source $env(LANE_SDC)
set_propagated_clock [all_clocks]
if {$estimate} {
    estimate_parasitics -placement
}

proc lane_clock {level track} {
    if {$level eq "group"} {
        return rck
    }
    return rck[expr {$track / 8}]
}

set lane_count [expr {$level eq "group" ? 8 : 32}]
foreach kind {rd_data rd_valid} {
    for {set track 0} {$track < $lane_count} {incr track} {
        set port [get_ports "$kind\[$track\]"]
        set clock [get_clocks [lane_clock $level $track]]
        set_input_delay 0 -clock $clock $port
        set_input_delay 0 -clock $clock -clock_fall -add_delay $port
    }
}

# Setup paths pair late data with an early clock, hold paths early data with
# a late clock, so the two give both ends of each lane's skew. All numbers
# are taken before any other query, which would free the path objects.
set rows {}
foreach kind {rd_data rd_valid} {
    for {set track 0} {$track < $lane_count} {incr track} {
        set port [get_ports "$kind\[$track\]"]
        set flops [dict create]
        foreach delay {max min} {
            foreach path_end [find_timing_paths -from $port -path_delay $delay \
                                  -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                set data [$path_end path]
                set clock [$path_end target_clk_path]
                set flop [get_full_name [[$path_end pin] instance]]
                set data_delay [expr {([$data arrival] - [[$data start_path] arrival]) * 1e9}]
                set clock_arrival [expr {[$clock arrival] * 1e9}]
                set clock_delay [expr {$clock_arrival - [[$clock start_path] arrival] * 1e9}]
                # first pin of the clock path inside a partition, in
                # whichever order the path lists its pins
                set flop_clock [get_full_name [$clock pin]]
                set inside {}
                foreach pin [$clock pins] {
                    if {[regexp {^u_group\d/} [get_full_name $pin]]} {
                        lappend inside [get_full_name $pin]
                    }
                }
                if {[get_full_name [lindex [$clock pins] 0]] eq $flop_clock} {
                    set boundary [lindex $inside end]
                } else {
                    set boundary [lindex $inside 0]
                }
                set edge [dict get {^ rise v fall} [[$path_end target_clk_edge] transition]]
                dict set flops $flop $delay [list $data_delay $clock_delay $flop_clock $boundary $edge]
            }
        }
        lappend rows [list "$kind\[$track\]" $flops]
    }
}

# At the top, the insertion counts from the partition's rck pin, read at the
# first pin behind it on the clock path. Both arrivals are late ones. Of the
# two edges at that pin, the one that lies less than half an rck period
# before the flop's clock is the one that clocks the flop, since the
# falling-edge flops sit on an inverted branch.
proc partition_insertion {boundary flop_clock half_period} {
    set flop_arrival [get_property [get_pins $flop_clock] arrival_max_rise]
    foreach edge {rise fall} {
        set arrival [get_property [get_pins $boundary] arrival_max_$edge]
        if {![string is double -strict $arrival] || ![string is double -strict $flop_arrival]} continue
        set insertion [expr {$flop_arrival - $arrival}]
        if {$insertion >= 0 && $insertion < $half_period} {
            return $insertion
        }
    }
    return ""
}

puts ""
if {$estimate} {
    puts "PRE-TREE ESTIMATE: placement parasitics and the clock net as placed, no tree; the figures are estimates only"
}
puts "lane report, $level, $corner corner: data minus rck arrival at each capture flop (skew) within +/-$window ns, rck insertion at most $insertion_limit ns"
puts [format "%-14s %-46s %9s %9s %10s" lane "capture flop" "skew min" "skew max" "insertion"]
set misses 0
set flop_count 0
set table_rows {}
proc miss {text} {
    global misses table_rows
    puts "MISS $text"
    lappend table_rows [list miss $text]
    incr misses
}
foreach row $rows {
    lassign $row lane flops
    if {[dict size $flops] != 2} {
        miss "$lane reaches [dict size $flops] capture flops, two are expected"
    }
    dict for {flop figures} $flops {
        incr flop_count
        if {![dict exists $figures max] || ![dict exists $figures min]} {
            miss "$lane -> $flop has no setup or no hold path"
            continue
        }
        lassign [dict get $figures max] late_data early_clock flop_clock boundary edge
        lassign [dict get $figures min] early_data late_clock
        set late [expr {$late_data - $early_clock}]
        set early [expr {$early_data - $late_clock}]
        if {$level eq "group"} {
            set insertion $late_clock
        } elseif {$boundary eq ""} {
            miss "$lane -> $flop: its clock path enters no partition"
            continue
        } else {
            set half_period [expr {[get_property [get_clocks [lane_clock $level 0]] period] / 2.0}]
            set insertion [partition_insertion $boundary $flop_clock $half_period]
            if {$insertion eq ""} {
                miss "$lane -> $flop: no rck edge at $boundary within half a period of the flop's clock"
                continue
            }
        }
        set mark ""
        if {$late > $window || $early < -$window || $insertion > $insertion_limit} {
            set mark "  MISS"
            incr misses
        }
        puts [format "%-14s %-46s %9.3f %9.3f %10.3f%s" $lane $flop $early $late $insertion $mark]
        lappend table_rows [list flop $lane $edge $early_data $late_data $early_clock $late_clock \
                                $early $late $insertion [expr {$mark ne ""}]]
    }
}
puts "$flop_count capture flops, $misses out of window"

# figures for the table, one tab-separated line a flop or a miss
if {[info exists env(LANE_ROWS)]} {
    set rows_file [open $env(LANE_ROWS) w]
    foreach row $table_rows {
        puts $rows_file [join $row \t]
    }
    close $rows_file
}
if {$flop_count != 4 * $lane_count} {
    puts "LANES FAIL: [expr {4 * $lane_count}] capture flops expected"
    exit 1
}
if {$misses > 0} {
    puts "LANES FAIL"
    exit 1
}
puts "LANES PASS"
