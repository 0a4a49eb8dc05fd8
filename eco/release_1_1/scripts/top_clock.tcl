# Clock balance of the top's fixed ECO layout against the 1.1 partition
#
# Flat timing of both 1.1 levels (scripts/flat_timing on the layouts of
# release_1_1_signoff_4) missed in two places, both set by the top's clock
# network against the partition's changed clock trees:
# - functional mode, slow corner: the clk_core arrivals spread over
#   0.723 ns against 0.7 ns, from the queue banks' A_CLK (4.376 and
#   4.386 ns) to a new flop of the partition's ECO (5.098 ns). Release 1.0
#   set each bank's own clock buffer about 0.2 ns before the mean of the
#   top's flops, for the read path; the earliest of the top's flops is at
#   4.427 ns and every other at 4.48 ns or later.
# - test capture (scan_mode 1, scan_en 0), fast corner: hold from the
#   partition's rck side (its FIFO entries, on its scan_clk pin) to its core
#   side (the framers' bit_data, on its clk_core pin) missed by 0.009 ns on
#   u_group2. Flat hold on these paths grows with the scan pin's offset after
#   the clk_core pin, the other way round for the core-to-rck paths (the
#   FIFO read pointer synchronizers). Measured per partition, at the fast
#   corner the rck-to-core hold reads the offset less 0.055 ns and the
#   core-to-rck hold 0.186 ns less the offset, so the window's middle lies
#   at an offset of 0.12 ns; at the slow corner both holds have over
#   0.27 ns and the middle lies near 0. Release 1.0's ECO aimed the legs at
#   0.03 ns (flow/rwv_top/eco_final.tcl), and the four legs read 0.044 to
#   0.061 ns before this stage.
# So each bank's clock buffer gets the shortest cell of buffers and delay
# gates of its footprint that puts its A_CLK no earlier than the top's
# earliest flop, and each partition's scan_clk pin gets a buffer beside it
# (for the pin and its antenna diode) chosen to bring the fast offset
# nearest the window's middle while the slow offset stays within 0.25 ns.
# Placed cells stay where they are; a new buffer is legalized with every
# other cell fixed, and only nets whose pins changed are routed again.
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
read_db $::env(CLOCK_DATABASE)
source flow/rwv_top/layer_rc.tcl
read_spef -corner slow $::env(CLOCK_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(CLOCK_PARASITICS)/fast_1p32V_m40C.spef
set ::clock_tree_built 1
set ::env(RWV_SCAN_EN_FREE) 1
read_sdc constraints/rwv_top.func.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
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

# Rising arrival of a pin at one corner, from the path report, since a pin's
# arrival property holds the worst corner only
proc corner_arrival {pin corner} {
    set ::arrival_pin $pin
    set ::arrival_corner $corner
    sta::with_output_to_variable ::arrival_report {
        report_checks -unconstrained -path_delay max -rise_to $::arrival_pin -corner $::arrival_corner \
            -format full -digits 4
    }
    if {![regexp {(-?[0-9.]+)\s+data arrival time} $::arrival_report -> arrival]} {
        error "no arrival at [get_full_name $pin], $corner corner:\n$::arrival_report"
    }
    return $arrival
}

# Queue bank clocks
# The top's flops on clk_core: every register clock pin at the top level
# except the banks, the partitions and the lockup latches (GATE_N)
set_case_analysis 0 [get_ports scan_mode]
set flop_pins {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property [get_lib_cells -of_objects $cell] name]
    if {$ref eq "rwv_group" || [string match RM_IHPSG13_* $ref]} continue
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    lappend flop_pins $pin
}
set earliest 1e9
set earliest_pin ""
foreach pin $flop_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
    }
}
if {[llength $flop_pins] < 1000} {
    error "only [llength $flop_pins] flop clock pins on clk_core at the top level"
}
puts [format "clock: %d top flops on clk_core, earliest %.3f ns at %s (slow)" \
          [llength $flop_pins] $earliest $earliest_pin]
set bank_masters {sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set bank_swaps 0
set banks [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
if {[llength $banks] == 0} {
    error "no queue bank at the top level"
}
foreach bank $banks {
    set clock_pin [get_pins [get_full_name $bank]/A_CLK]
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set before_master [[$buffer getMaster] getName]
    set before [get_property $clock_pin arrival_max_rise]
    if {[llength [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"]] != 1} {
        error "the clock buffer of [get_full_name $bank] drives more than its bank"
    }
    if {[lsearch $bank_masters $before_master] < 0} {
        error "the clock buffer of [get_full_name $bank] is a $before_master"
    }
    set chosen ""
    foreach master $bank_masters {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        if {[get_property $clock_pin arrival_max_rise] >= $earliest} {
            set chosen $master
            break
        }
    }
    if {$chosen eq ""} {
        error "no clock buffer puts [get_full_name $bank] after the earliest flop"
    }
    if {$chosen ne $before_master} {
        incr bank_swaps
        # read by eco_report.py, which lists the cell in the [frozen] table's
        # except list as a kept cell changed for the clock skew
        puts "skew: cell [$buffer getName] behind [get_full_name [get_pins -of_objects [get_nets -of_objects [get_pins [$buffer getName]/A]] -filter {direction == output}]], resized from $before_master to $chosen for the clock skew of its bank"
    }
    set read_slack 1e3
    foreach output [get_pins -of_objects $bank -filter "direction == output"] {
        set read_slack [expr {min($read_slack, [get_property $output slack_max])}]
    }
    puts [format "clock: %s buffer %s, %s to %s, A_CLK %.3f to %.3f ns (slow), worst setup from the bank %.3f ns" \
              [get_full_name $bank] [$buffer getName] $before_master $chosen $before \
              [get_property $clock_pin arrival_max_rise] $read_slack]
}
if {$bank_swaps == 0} {
    puts "clock: no bank clock buffer changed"
}
unset_case_analysis [get_ports scan_mode]

# Scan clock legs, timed in test capture as flow/rwv_top/eco_final.tcl does
set scan_aim_fast 0.12
set scan_limit_slow 0.25
unset_case_analysis [get_ports scan_clk]
set_case_analysis 1 [get_ports scan_mode]
create_clock -name eco_scan_clk -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks eco_scan_clk]
proc scan_offsets {partition} {
    set offsets {}
    foreach corner {fast slow} {
        lappend offsets [expr {[corner_arrival [get_pins $partition/scan_clk] $corner]
                               - [corner_arrival [get_pins $partition/clk_core] $corner]}]
    }
    return $offsets
}
proc scan_error {offsets} {
    lassign $offsets fast slow
    if {$slow > $::scan_limit_slow} {
        return 1e3
    }
    return [expr {abs($fast - $::scan_aim_fast)}]
}
set leg_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rwv_group"} {
        lappend partitions [$inst getName]
    }
}
set scan_leg_count 0
foreach partition [lsort $partitions] {
    set before [scan_offsets $partition]
    set pin [get_pins $partition/scan_clk]
    set db_pin [sta::sta_to_db_pin $pin]
    set old_net [$db_pin getNet]
    set loads [list $pin]
    set box [$db_pin getBBox]
    foreach diode [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        if {[string match partition_antenna_* [get_full_name $diode]]} {
            set diode_x [lindex [[sta::sta_to_db_inst [get_cells -of_objects $diode]] getLocation] 0]
            if {abs($diode_x - [$box xMin]) < 5 * $units} {
                lappend loads $diode
            }
        }
    }
    set x [expr {[$box xMin] / double($units) + 6.0}]
    set y [expr {[$box yMax] / double($units) + 14.0}]
    set name eco11_scan_leg_buffer_$scan_leg_count
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $loads -buffer_cell sg13g2_buf_4 \
        -location [list $x $y] -buffer_name $name -net_name eco11_scan_leg_$scan_leg_count
    set new_net [$db_pin getNet]
    $new_net setSigType CLOCK
    set buffer ""
    foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || $new_net eq $old_net} {
        error "no buffer at [get_full_name $pin] after insert_buffer"
    }
    set best ""
    set best_error [scan_error $before]
    foreach master $leg_masters {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        set offsets [scan_offsets $partition]
        set error [scan_error $offsets]
        puts [format "scan leg %s with %s: %.3f ns fast, %.3f ns slow after clk_core" $partition $master {*}$offsets]
        if {$error < $best_error} {
            set best $master
            set best_error $error
        }
    }
    if {$best eq ""} {
        foreach iterm [$new_net getITerms] {
            if {[$iterm getInst] ne $buffer} {
                $iterm disconnect
                $iterm connect $old_net
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $new_net
        puts "scan leg $partition: no buffer"
    } else {
        $buffer swapMaster [[ord::get_db] findMaster $best]
        puts "scan leg $partition: $best beside the pin"
        incr scan_leg_count
    }
    puts [format "scan leg %s: %.3f ns fast, %.3f ns slow before, %.3f ns fast, %.3f ns slow after" \
              $partition {*}$before {*}[scan_offsets $partition]]
}
delete_clock [get_clocks eco_scan_clk]
unset_case_analysis [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_clk]
puts "clock: $bank_swaps bank clock buffers changed, $scan_leg_count scan leg buffers"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# New cells are legalized with every other cell fixed.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placement [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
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
puts "clock: [llength $changed] nets routed again: [lmap net $changed {$net getName}]"
global_connect
global_route -end_incremental
detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 -output_drc $reports/clock_route_drc.rpt
write_db $::env(ECO_OBJECTS)/eco_5_route.odb
