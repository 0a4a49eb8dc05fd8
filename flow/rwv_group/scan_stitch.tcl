# Scan chain stitching by placement

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set chain_count 4
set stripe_height 40.0

# The stock step skips global placement once every pin is placed, so it runs
# here to give the flops their places before the chains are ordered.
global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# the clock domain of a flop: rck, rck_fall or the port that clocks it
proc scan_clock_domain {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[string match "*u_rck_fall_mux*" [$inst getName]]} {
            return rck_fall
        }
        if {[string match "*u_rck_mux*" [$inst getName]]} {
            return rck
        }
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        if {$next eq ""} {
            error "can't trace the clock through [$inst getName]"
        }
        set net $next
    }
    error "clock trace from [[$iterm getInst] getName] is too deep"
}

# serpentine order over horizontal stripes
proc scan_order {flops units stripe_height} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set stripe [expr {int($y / ($stripe_height * $units))}]
        set along [expr {$stripe % 2 ? -$x : $x}]
        lappend keyed [list $stripe $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc scan_q_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# A synchronizer's first stage may go metastable, so no chain ends on one,
# and none feeds the lockup latch either.
proc first_stage {inst} {
    return [string match "*stage1*" [$inst getName]]
}

# the last flop that is no first stage moved to the end of a segment
proc end_off_first_stage {flops} {
    set last [expr {[llength $flops] - 1}]
    if {![first_stage [lindex $flops $last]]} {
        return $flops
    }
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
        set candidate [lindex $flops $i]
        if {$candidate ne "lockup" && ![first_stage $candidate]} break
    }
    return [concat [lreplace $flops $i $i] [list $candidate]]
}

# flops by domain
set domains [dict create rck_fall {} rck {} clk_core {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} continue
    set domain [scan_clock_domain [$inst findITerm CLK]]
    if {![dict exists $domains $domain]} {
        error "flop [$inst getName] is clocked from $domain"
    }
    dict lappend domains $domain $inst
}
set rck_flops [concat [scan_order [dict get $domains rck_fall] $units $stripe_height] [scan_order [dict get $domains rck] $units $stripe_height]]
set rck_flops [end_off_first_stage $rck_flops]
set core_flops [scan_order [dict get $domains clk_core] $units $stripe_height]
set total [expr {[llength $rck_flops] + [llength $core_flops]}]
set length [expr {int(ceil($total / double($chain_count)))}]

# Chain 0 starts with the rck flops, then a lockup latch, then core flops,
# and the other chains share the remaining core flops evenly.
set chains {}
set first_core [expr {max(1, $length - [llength $rck_flops])}]
lappend chains [concat $rck_flops [list lockup] [lrange $core_flops 0 [expr {$first_core - 1}]]]
set rest [lrange $core_flops $first_core end]
set share [expr {int(ceil([llength $rest] / double($chain_count - 1)))}]
for {set k 1} {$k < $chain_count} {incr k} {
    set start [expr {($k - 1) * $share}]
    lappend chains [lrange $rest $start [expr {$start + $share - 1}]]
}

set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set buffer_master [$db findMaster sg13g2_buf_2]

for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]

    set chain [end_off_first_stage $chain]

    set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$k\]"]
        [$block findBTerm "scan_in\[$k\]"] connect $previous
    }
    set previous_flop ""
    foreach inst $chain {
        if {$inst eq "lockup"} {
            # The lockup latch holds the rck segment's last bit through the
            # low phase, so the core flops never race it whatever the skew.
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$k"]
            set tie [odb::dbInst_create $block $tie_master "scan_lockup_${k}_tie"]
            set high [odb::dbNet_create $block "scan_lockup_${k}_high"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
            set previous [odb::dbNet_create $block "scan_lockup_${k}_q"]
            [$latch findITerm Q] connect $previous
            lassign [$previous_flop getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            continue
        }
        [$inst findITerm SCD] connect $previous
        set previous [scan_q_net $block $inst]
        set previous_flop $inst
    }

    # The RTL ties scan_out low, so the tie goes and the chain drives the port.
    set out_port [$block findBTerm "scan_out\[$k\]"]
    set out_net [$out_port getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out\[$k\]"]
        $out_port connect $out_net
    }
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            set still_used 0
            foreach other [$tie getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                    set still_used 1
                }
            }
            if {!$still_used} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    lassign [$previous_flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set flops [expr {[llength $chain] - ($k == 0 ? 1 : 0)}]
    puts "scan chain $k: $flops flops, ends at [$previous_flop getName]"
}
