# ECO on the routed top: clock legs, scan clock legs, scan_mode buffering,
# load repair and fast-corner hold

# Route 3's first sign-off read three kinds of miss that the flow left:
# - scan_mode is held by case analysis in every mode, so the flow never
#   buffered its port; it runs 7 mm to the four partitions, the two clock
#   muxes and the two reset bypass muxes (9 pins over the slew limit, the
#   worst 4.716 ns against 2.507 at the slow corner);
# - the last global-route repair read scan_lockup_11/Q below the Liberty
#   default of 300 fF, sign-off's extraction read 347.8 fF;
# - two scan inputs in u_ahb_regs missed hold by 0.016 ns at the fast corner.
# This stage reads sign-off's own extraction of the routed database (one
# SPEF a corner), buffers scan_mode at its port and at each partition pin,
# repairs slew and load with a 20% margin, repairs hold with the flow's
# 0.05 ns margin, and routes only the nets whose pins changed. Placed cells
# stay where they are; only new cells are legalised.

set work $::env(TOP_WORK)
set results $work/results
set eco $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set parasitics $::env(ECO_PARASITICS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist

define_corners slow fast
foreach {corner cells sram_lib partition_lib} [list \
    slow sg13g2_stdcell_slow_1p08V_125C ${sram}_slow_1p08V_125C.lib $::env(PARTITION_LIB_SLOW) \
    fast sg13g2_stdcell_fast_1p32V_m40C ${sram}_fast_1p32V_m55C.lib $::env(PARTITION_LIB_FAST)] {
    read_liberty -corner $corner $platform/lib/$cells.lib
    read_liberty -corner $corner $sram_lib
    read_liberty -corner $corner $partition_lib
}
read_db $results/6_final.odb
source $::env(TOP_HOOKS)/layer_rc.tcl
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
set ::clock_tree_built 1
# The flow's SDC: scan_en free, so that scan inputs are timed in one pass
set ::env(RWV_SCAN_EN_FREE) 1
read_sdc $::env(TOP_SDC)
# scan_mode stays constant in every mode, but its net must meet slew and
# load like any other, and the resizer leaves constant nets alone.
unset_case_analysis [get_ports scan_mode]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc report_stage {title} {
    puts "== $title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_check_types -max_slew -max_capacitance -violators -format end
}
report_stage "before the ECO"

# Pins of each net before any edit, so that only nets whose pins change are
# routed again.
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
# Master and place of each instance, so that the nets of a resized or moved
# cell are routed again too
proc inst_signature {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set placement [dict create]
foreach inst [$block getInsts] {
    dict set placement [$inst getName] [inst_signature $inst]
}

remove_fillers
source $::env(TOP_HOOKS)/fastroute.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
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

# Partition clock legs
# The trunk's four legs to the partitions' clk_core pins have equal wire and
# buffer counts, yet routed they differ. On route 3, sign-off's extraction
# read the pins at 2.409, 2.463, 2.247 and 2.265 ns (slow corner), since the
# legs through the top's logic carry more coupling, and the early pair left
# its flops 0.2 ns before the others in flat timing. Each leg more than
# 0.06 ns before the latest gets buffers beside its pin, for the pin and its
# antenna diode, chosen by the measured arrival after each try. scan_mode
# is held at 0 meanwhile, so that only the functional clock reaches the pins.
set_case_analysis 0 [get_ports scan_mode]
set leg_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc leg_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}
set latest 0.0
foreach pin [get_pins u_group*/clk_core] {
    set latest [expr {max($latest, [leg_arrival $pin])}]
}
set leg_count 0
foreach pin [get_pins u_group*/clk_core] {
    set before [leg_arrival $pin]
    for {set step 0} {$step < 3 && $latest - [leg_arrival $pin] > 0.06} {incr step} {
        set net [get_nets -of_objects $pin]
        set loads [list $pin]
        set box [[sta::sta_to_db_pin $pin] getBBox]
        foreach diode [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[string match partition_antenna_* [get_full_name $diode]]} {
                set diode_x [lindex [[sta::sta_to_db_inst [get_cells -of_objects $diode]] getLocation] 0]
                if {abs($diode_x - [$box xMin]) < 5 * $units} {
                    lappend loads $diode
                }
            }
        }
        set x [expr {[$box xMin] / double($units) + 6.0}]
        set y [expr {[$box yMax] / double($units) + 14.0}]
        set name eco_leg_buffer_$leg_count
        insert_buffer -net $net -load_pins $loads -buffer_cell sg13g2_buf_4 -location [list $x $y] \
            -buffer_name $name -net_name eco_leg_$leg_count
        incr leg_count
        set iterms [[[sta::sta_to_db_pin $pin] getNet] getITerms]
        set buffer ""
        foreach iterm $iterms {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        [[sta::sta_to_db_pin $pin] getNet] setSigType CLOCK
        set best ""
        set best_error 1e9
        foreach master $leg_masters {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            set error [expr {abs($latest - [leg_arrival $pin])}]
            if {$error < $best_error} {
                set best $master
                set best_error $error
            }
        }
        $buffer swapMaster [[ord::get_db] findMaster $best]
        puts [format "clock leg %s: %s, %.3f ns" [get_full_name $pin] $best [leg_arrival $pin]]
    }
    puts [format "clock leg %s: %.3f ns before, %.3f ns after, latest %.3f ns" \
        [get_full_name $pin] $before [leg_arrival $pin] $latest]
}
unset_case_analysis [get_ports scan_mode]

# Scan clock legs
# In a test capture cycle (scan_mode 1, scan_en 0) both sides of each
# partition's FIFOs run on scan_clk: the rck side from the partition's
# scan_clk pin and the core side from its clk_core pin, which scan_clk
# reaches through the core clock mux. The partition alone sees both pins at
# the same time. On route 4 the scan trunk, which passes no mux, reached the
# scan_clk pins 0.85 to 0.90 ns (slow) and 0.33 to 0.35 ns (fast) before the
# clk_core pins. Flat timing of capture (scripts/flat_timing, FLAT_MODE
# capture) then missed hold from the rck side to the core side by 0.465 ns
# (slow) and 0.326 ns (fast).
# So the scan trunk gets a copy of the core clock mux at its root, both data
# inputs on the scan clock and the select on the core mux's select, so that
# it passes the scan clock in every mode and times as the core mux does, and
# a delay cell after it, the one of delay_masters that brings the legs
# nearest the aim. Each leg then gets a buffer beside its pin where that
# brings the pin nearer still.
# The aim comes from flat timing of capture on the partition as laid out,
# whose tightest paths are, at the fast corner, the FIFO entries into the
# framers (rck to core) against the FIFO read pointer synchronizers (core
# to rck). On release_1_2_signoff_2's first ECO, with the legs 0.11 to
# 0.14 ns before clk_core fast and 0.37 to 0.43 ns before it slow, those
# read -0.050 to -0.079 ns and +0.120 to +0.153 ns fast, and +0.055 to
# +0.102 ns and +0.31 to +0.37 ns slow: each partition's window is about
# 0.07 ns wide at the fast corner, with its middle at -0.008 to -0.026 ns.
# The slow offset had to stay between -0.44 and -0.10 ns there. (On release
# 1.2's first layout the legs sat at +0.03 ns fast and the read pointer
# synchronizers missed by 0.068 ns.)
# On release_1_3_signoff_2's first ECO, aimed at -0.02 ns fast, the legs
# came to -0.061, -0.030, -0.014 and -0.013 ns fast and -0.160, -0.109,
# -0.180 and -0.152 ns slow, as this script measures them, and flat timing
# of capture on sign-off's extraction read the read pointer synchronizers
# at +0.036, +0.001, -0.014 and -0.005 ns fast and -0.002, -0.064, +0.040
# and -0.015 ns slow, and the FIFO entries at +0.023 ns fast for u_group0.
# Aimed at -0.065 ns with a slow limit of -0.165 ns, u_group0's leg came to
# -0.098 ns fast, where its FIFO entries read -0.019 ns. Measured this way
# the fast window runs from about -0.081 to -0.029 ns, and the slow offset
# must be below about -0.16 ns. Each leg takes the cell, or the pair of
# buffers, that leaves it deepest inside both, and the root delay the one
# that brings the bare legs nearest the middle of the fast window.
set scan_fast_low -0.081
set scan_fast_high -0.029
set scan_aim_fast [expr {($scan_fast_low + $scan_fast_high) / 2.0}]
# A leg's buffer can only make its pin later, and the first ECO with
# buffers alone left u_group3 0.05 ns before the aim, so delay gates are
# tried too.
set scan_leg_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set scan_limit_slow -0.165
set scan_pair_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_floor_slow -0.44
unset_case_analysis [get_ports scan_clk]
set_case_analysis 1 [get_ports scan_mode]
create_clock -name eco_scan_clk -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks eco_scan_clk]

# Rising arrival of the scan clock at a pin at one corner, from the path
# report, since a pin's arrival property holds the worst corner only
proc scan_arrival {pin corner} {
    set ::scan_pin $pin
    set ::scan_corner $corner
    sta::with_output_to_variable ::scan_report {
        report_checks -unconstrained -path_delay max -rise_to $::scan_pin -corner $::scan_corner \
            -format full -digits 4
    }
    if {![regexp {(-?[0-9.]+)\s+data arrival time} $::scan_report -> arrival]} {
        error "no scan clock arrival at [get_full_name $pin], $corner corner:\n$::scan_report"
    }
    return $arrival
}
# Scan pin minus clk_core pin, fast and slow
proc scan_offsets {partition} {
    set offsets {}
    foreach corner {fast slow} {
        lappend offsets [expr {[scan_arrival [get_pins $partition/scan_clk] $corner]
                               - [scan_arrival [get_pins $partition/clk_core] $corner]}]
    }
    return $offsets
}
proc scan_offsets_text {partition} {
    return [format "%.3f ns fast, %.3f ns slow" {*}[scan_offsets $partition]]
}
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rwv_group"} {
        lappend partitions [$inst getName]
    }
}
set partitions [lsort $partitions]
foreach partition $partitions {
    puts "scan leg $partition before: [scan_offsets_text $partition] after clk_core"
}

set scan_clock [$block findNet scan_clock]
set scan_trunk_root ""
foreach iterm [$scan_clock getITerms] {
    if {[$iterm isInputSignal] && [string match clock_trunk_* [[$iterm getInst] getName]]} {
        set scan_trunk_root $iterm
    }
}
if {$scan_trunk_root eq ""} {
    error "no trunk buffer on net scan_clock"
}
set core_select [[[$block findInst u_core_clock_mux.u_mux] findITerm S] getNet]
lassign [[$scan_trunk_root getInst] getLocation] root_x root_y
set scan_mux [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_mux2_2] eco_scan_clock_mux]
set scan_mux_out [odb::dbNet_create $block eco_scan_clock_mux_out]
$scan_mux_out setSigType CLOCK
[$scan_mux findITerm A0] connect $scan_clock
[$scan_mux findITerm A1] connect $scan_clock
[$scan_mux findITerm S] connect $core_select
[$scan_mux findITerm X] connect $scan_mux_out
$scan_mux setLocation $root_x [expr {$root_y + round(10 * $units)}]
$scan_mux setPlacementStatus PLACED
set scan_delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] eco_scan_clock_delay]
set scan_delayed [odb::dbNet_create $block eco_scan_clock_delayed]
$scan_delayed setSigType CLOCK
[$scan_delay findITerm A] connect $scan_mux_out
[$scan_delay findITerm X] connect $scan_delayed
$scan_delay setLocation [expr {$root_x + round(8 * $units)}] [expr {$root_y + round(10 * $units)}]
$scan_delay setPlacementStatus PLACED
$scan_trunk_root disconnect
$scan_trunk_root connect $scan_delayed

# Distance from the aim, or a large one outside the slow window
proc scan_error {offsets} {
    lassign $offsets fast slow
    if {$slow > $::scan_limit_slow || $slow < $::scan_floor_slow} {
        return 1e3
    }
    return [expr {abs($fast - $::scan_aim_fast)}]
}
# Least distance inside the fast window and the slow limits; negative
# outside them
proc scan_margin {offsets} {
    lassign $offsets fast slow
    return [tcl::mathfunc::min [expr {$fast - $::scan_fast_low}] [expr {$::scan_fast_high - $fast}] \
        [expr {$::scan_limit_slow - $slow}] [expr {$slow - $::scan_floor_slow}]]
}
set delay_masters {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set best_delay ""
set best_total 1e9
foreach master $delay_masters {
    $scan_delay swapMaster [[ord::get_db] findMaster $master]
    set total 0.0
    foreach partition $partitions {
        set total [expr {$total + [scan_error [scan_offsets $partition]]}]
    }
    puts [format "scan root delay %s: summed error %.3f ns" $master $total]
    if {$total < $best_total} {
        set best_delay $master
        set best_total $total
    }
}
$scan_delay swapMaster [[ord::get_db] findMaster $best_delay]
puts "scan root delay: $best_delay"
set scan_leg_count 0
foreach partition $partitions {
    set pin [get_pins $partition/scan_clk]
    puts "scan leg $partition with the root mux and delay: [scan_offsets_text $partition] after clk_core"
    set bare_margin [scan_margin [scan_offsets $partition]]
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
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $loads -buffer_cell sg13g2_buf_4 \
        -location [list $x $y] -buffer_name eco_scan_leg_buffer_$scan_leg_count \
        -net_name eco_scan_leg_$scan_leg_count
    set new_net [$db_pin getNet]
    $new_net setSigType CLOCK
    set buffer ""
    foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    set best {}
    set best_margin $bare_margin
    foreach master $scan_leg_masters {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        set margin [scan_margin [scan_offsets $partition]]
        if {$margin > $best_margin} {
            set best [list $master]
            set best_margin $margin
        }
    }
    # A second buffer between the first and the pin, for the steps between
    # single cells
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $loads -buffer_cell sg13g2_buf_4 \
        -location [list $x [expr {$y + 8.0}]] -buffer_name eco_scan_leg_buffer_${scan_leg_count}_b \
        -net_name eco_scan_leg_${scan_leg_count}_b
    set second_net [$db_pin getNet]
    $second_net setSigType CLOCK
    set second ""
    foreach iterm [$second_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set second [$iterm getInst]
        }
    }
    foreach first_master $scan_pair_masters {
        $buffer swapMaster [[ord::get_db] findMaster $first_master]
        foreach second_master $scan_pair_masters {
            $second swapMaster [[ord::get_db] findMaster $second_master]
            set margin [scan_margin [scan_offsets $partition]]
            if {$margin > $best_margin} {
                set best [list $first_master $second_master]
                set best_margin $margin
            }
        }
    }
    if {[llength $best] < 2} {
        # The pin and its diode go back to the first buffer's net.
        foreach iterm [$second_net getITerms] {
            if {[$iterm getInst] ne $second} {
                $iterm disconnect
                $iterm connect $new_net
            }
        }
        odb::dbInst_destroy $second
        odb::dbNet_destroy $second_net
    }
    if {[llength $best] == 0} {
        # No buffer comes deeper into the window: the pin and its diode go
        # back to the leg.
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
        $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        if {[llength $best] == 2} {
            $second swapMaster [[ord::get_db] findMaster [lindex $best 1]]
            incr scan_leg_count
        }
        puts "scan leg $partition: [join $best { then }] beside the pin"
        incr scan_leg_count
    }
    puts [format "scan leg %s margin %.3f ns, bare %.3f ns" $partition $best_margin $bare_margin]
    puts "scan leg $partition after: [scan_offsets_text $partition] after clk_core"
}
delete_clock [get_clocks eco_scan_clk]
unset_case_analysis [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_clk]

# Driver pins over their slew or load limit on that extraction
sta::with_output_to_variable violations {
    report_check_types -max_slew -max_capacitance -violators -format end
}
set repair_nets {}
foreach line [split $violations "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_full_name [get_nets -of_objects $pin]]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net $name
    } else {
        error "no pin or port $name in the violators' report"
    }
    if {$net ne "scan_mode" && [lsearch -exact $repair_nets $net] < 0} {
        lappend repair_nets $net
    }
}

# A violating net that a cell drives gets a buffer beside its driver, which
# then drives the wire. Release 1.2's first top layout read an o21ai_1 at
# 2.597 ns against 2.507 on a 516 um net to the rewrite queue's flops, a net
# that repair_net on the placement estimate below had read inside its margin.
# This comes ahead of the setup repair, which on release_1_3_layout_1 worked
# around a nand4_1 at 4.44 ns of slew (3.47 ns of delay) on the allocator's
# search and ended at -0.589 ns.
set driver_count 0
set driven_nets {}
foreach name $repair_nets {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    # Queue bank inputs get their buffer beside the pin below.
    set bank_load 0
    foreach iterm [$net getITerms] {
        if {[string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
            set bank_load 1
        }
    }
    if {$driver eq "" || $bank_load || [[[$driver getInst] getMaster] getType] ne "CORE"} {
        lappend driven_nets $name
        continue
    }
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    regsub -all {([\[\]])} $name {\\\1} pattern
    insert_buffer -net [get_nets $pattern] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
        -buffer_name eco_driver_buffer_$driver_count -net_name eco_driver_net_$driver_count
    set buffer ""
    foreach iterm [[$driver getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match eco_driver_buffer_${driver_count}* [[$iterm getInst] getName]]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq ""} {
        error "no buffer eco_driver_buffer_$driver_count on the net of [[$driver getInst] getName]"
    }
    set wire [[[$buffer findITerm X] getNet] getName]
    puts "violating net $name: a buffer beside [[$driver getInst] getName], which drives $wire"
    lappend driven_nets $wire
    incr driver_count
}
set repair_nets $driven_nets

# Hold cells on setup paths. The flow's hold repair puts dlygate4sd3 cells
# in series on the AHB inputs, and release_1_3_signoff_2's first layout missed
# setup from ahb_haddr[7] to count_request by 0.085 ns behind four of them,
# two with 0.36 ns and 0.68 ns of hold slack to spare. A hold cell with less
# than 0.05 ns of setup slack takes the fastest of the smaller cells that
# keeps 0.05 ns of hold slack through it, before the setup repair resizes
# and moves cells. Each is narrower, so it keeps its origin.
set trim_margin 0.05
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] || [[$inst getMaster] getName] ne "sg13g2_dlygate4sd3_1"} continue
    set out [get_pins $name/X]
    set setup [get_property $out slack_max]
    if {$setup >= $trim_margin} continue
    set hold [get_property $out slack_min]
    set kept 1
    foreach master {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
        replace_cell [get_cells $name] $master
        if {[get_property $out slack_min] >= $trim_margin} {
            puts [format "hold cell %s: %s, setup %.3f to %.3f ns, hold %.3f to %.3f ns" $name $master \
                $setup [get_property $out slack_max] $hold [get_property $out slack_min]]
            set kept 0
            break
        }
    }
    if {$kept} {
        replace_cell [get_cells $name] sg13g2_dlygate4sd3_1
    }
}

# Setup, only where sign-off's extraction leaves less than 0.02 ns. Resized
# cells are unlocked, so that legalisation can make room for them.
set setup_margin 0.02
if {[sta::worst_slack_cmd max] < [sta::time_ui_sta $setup_margin]} {
    repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -verbose
    foreach inst $locked {
        if {[lindex [dict get $placement [$inst getName]] 0] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Hold, on sign-off's extraction of the nets as they stand
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -verbose
detailed_placement


# Queue bank inputs within 15% of the banks' 0.595 ns slew limit get a
# buffer beside the pin. Route 4 read A_DIN[18] of bank 1 at 0.610 ns on
# sign-off's extraction, where the placement estimate that repair_net works
# on read it well inside its margin.
set bank_limit 0.5952
set bank_count 0
foreach pin [get_pins u_rewrite_queue.u_queue_bank*.u_sram/A_*] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0.85 * $bank_limit} continue
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {[$box yMin] / double($units) - 6.0}]
    insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell sg13g2_buf_4 \
        -location [list $x $y] -buffer_name eco_bank_buffer_$bank_count -net_name eco_bank_net_$bank_count
    puts [format "bank input %s: %.3f ns, a buffer beside it" [get_full_name $pin] $slew]
    incr bank_count
}

# scan_mode: a buffer under the port for every load, then one beside each
# partition pin for the pin and its antenna diode.
set port [[lindex [[$block findBTerm scan_mode] getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {([$port xMin] + [$port xMax]) / 2.0 / $units}]
set y [expr {[$core yMax] / double($units) - 10.0}]
insert_buffer -net scan_mode -buffer_cell sg13g2_buf_16 -location [list $x $y] \
    -buffer_name eco_scan_mode_root -net_name eco_scan_mode_trunk
# insert_buffer appends a number to the names that it is given
set root [[lindex [[$block findNet scan_mode] getITerms] 0] getInst]
lappend repair_nets [[[$root findITerm X] getNet] getName]
set count 0
foreach pin [get_pins u_group*/scan_mode] {
    set net [get_nets -of_objects $pin]
    set loads [list $pin]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    # the diode that route_setup.tcl put beside this pin
    foreach diode [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[string match partition_antenna_* [get_full_name $diode]]} {
            set diode_x [lindex [[sta::sta_to_db_inst [get_cells -of_objects $diode]] getLocation] 0]
            if {abs($diode_x - [$box xMin]) < 5 * $units} {
                lappend loads $diode
            }
        }
    }
    set x [expr {[$box xMin] / double($units) + 4.0}]
    set y [expr {[$box yMax] / double($units) + 8.0}]
    insert_buffer -net $net -load_pins $loads -buffer_cell sg13g2_buf_4 -location [list $x $y] \
        -buffer_name eco_scan_mode_buffer_$count -net_name eco_scan_mode_$count
    puts "scan_mode: a buffer for [get_full_name $pin] and [expr {[llength $loads] - 1}] diode(s), net [get_full_name [get_nets -of_objects $pin]]"
    lappend repair_nets [get_full_name [get_nets -of_objects $pin]]
    incr count
}

# Those nets get repeaters and buffers on the placement estimate of their
# wires, with a 20% margin for the gap between that estimate and
# sign-off's extraction.
estimate_parasitics -placement
foreach name $repair_nets {
    puts "repair of net $name"
    rsz::repair_net_cmd [get_nets $name] 0 20 20
}
detailed_placement
check_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
report_stage "after placement of the ECO, on the placement estimate"

set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $signature $name] || [dict get $signature $name] ne [net_signature $net]} {
        lappend changed $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placement $name] && [dict get $placement $name] eq [inst_signature $inst]} continue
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
set touched 0
foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "nets routed again: $touched"
global_connect
global_route -end_incremental

set route_args [list -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_args -output_drc $reports/eco_route_drc.rpt
# New long wires can break the antenna rule: repair and route again.
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    if {![string is integer -strict $violations]} {
        error "check_antennas gave no count: $violations"
    }
    puts "antenna round $round: $violations violating nets"
    if {$violations == 0} {
        break
    }
    repair_antennas
    detailed_route {*}$route_args -output_drc $reports/eco_route_drc_$round.rpt
}

filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
check_placement
global_connect

write_db $eco/6_1_fill.odb
file copy -force $results/6_final.sdc $eco/6_1_fill.sdc
puts "eco: $leg_count clock leg buffers, $scan_leg_count scan leg buffers, $driver_count driver buffers, $bank_count bank input buffers, $count scan_mode buffers, [rsz::repair_design_buffer_count] repair buffers, [rsz::hold_buffer_count] hold buffers"
