# Scan chains after global placement. Top chain k enters partition k/4 as
# its chain k mod 4, and the partition's scan output then passes a lockup
# latch and a segment of the top's own flops, ordered by location, to
# scan_out[k].

set block [ord::get_db_block]
set chains 16
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]

# Clock domain of a flop: the clock mux that its clock net comes from
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return unknown
    }
    set name [$driver getName]
    if {[string match u_core_clock_mux* $name]} {
      return core
    }
    if {[string match u_ahb_clock_mux* $name]} {
      return ahb
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return unknown
    }
    set net [$input getNet]
  }
  return unknown
}

# Net after the input buffer of a port, if buffer_ports added one
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Just above a partition pin, inside the north strip
proc location_near {box} {
  return [list [$box xMin] [expr {[$box yMax] + 4000}]]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Top scan flops by domain
set flops [dict create core {} ahb {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCE] eq "NULL" || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set domain [clock_domain $inst]
  if {$domain eq "unknown"} {
    utl::error FLW 10 "scan flop [$inst getName] has no clock from a top clock mux"
  }
  dict lappend flops $domain [list {*}[location $inst] $inst]
}
set core_count [llength [dict get $flops core]]
set ahb_count [llength [dict get $flops ahb]]
set total [expr {$core_count + $ahb_count}]
if {$total == 0} {
  utl::error FLW 11 "no scan flops at the top"
}

# Chains of each partition, west to east: 15..12 for group 3 and so on down
# to 3..0 for group 0. The AHB flops fill the segments of the eastmost
# chains and the core flops the rest, so that no segment mixes domains.
set ahb_chains [expr {$ahb_count == 0 ? 0 : max(1, round(double($chains) * $ahb_count / $total))}]
set core_chains [expr {$chains - $ahb_chains}]
set order {}
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
  lappend order $chain
}
set segments [dict create]
proc split_by_x {members count} {
  set members [lsort -integer -index 0 $members]
  set slices {}
  set size [llength $members]
  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {$slice * $size / $count}]
    set last [expr {($slice + 1) * $size / $count - 1}]
    lappend slices [lrange $members $first $last]
  }
  return $slices
}
foreach chain [lrange $order 0 [expr {$core_chains - 1}]] slice [split_by_x [dict get $flops core] $core_chains] {
  dict set segments $chain $slice
}
if {$ahb_chains > 0} {
  foreach chain [lrange $order $core_chains end] slice [split_by_x [dict get $flops ahb] $ahb_chains] {
    dict set segments $chain $slice
  }
}

# Order each segment as a snake in y within bands of x, and keep a
# synchronizer's first stage off the end of the chain.
proc snake {members} {
  set members [lsort -integer -index 0 $members]
  set ordered {}
  set band 0
  set size [llength $members]
  for {set first 0} {$first < $size} {incr first 20} {
    set group [lsort -integer -index 1 [lrange $members $first [expr {$first + 19}]]]
    if {$band % 2} {
      set group [lreverse $group]
    }
    lappend ordered {*}$group
    incr band
  }
  for {set index [expr {[llength $ordered] - 1}]} {$index > 0} {incr index -1} {
    if {![string match *stage1* [[lindex $ordered $index 2] getName]]} {
      break
    }
  }
  set tail [lindex $ordered $index]
  set ordered [lreplace $ordered $index $index]
  lappend ordered $tail
  return $ordered
}

set scan_enable [port_net scan_en]
foreach chain [lsort -integer [dict keys $segments]] {
  set members [snake [dict get $segments $chain]]
  set group [expr {$chain / 4}]
  set partition [$block findInst u_group$group]
  set partition_out [$partition findITerm "scan_out\[[expr {$chain % 4}]\]"]
  set chain_net [$partition_out getNet]
  if {$chain_net eq "NULL"} {
    utl::error FLW 12 "u_group$group scan_out[expr {$chain % 4}] is not connected"
  }

  # partition output into the lockup latch
  set entry_net [odb::dbNet_create $block scan_chain${chain}_entry]
  $partition_out disconnect
  $partition_out connect $entry_net

  # The last flop of the partition's chain sits at the end of the
  # partition's own tree, about 2.4 ns behind its clk_core pin at the slow
  # corner, and the top's segment is on another tree (or on hclk). The
  # latch is open while the partition's clock is low, so it holds the bit
  # through the high phase and neither side can race the other.
  set partition_clock [[$partition findITerm clk_core] getNet]
  set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
  set tie [odb::dbInst_create $block $tie_master scan_lockup_${chain}_tie]
  set high [odb::dbNet_create $block scan_lockup_${chain}_high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $entry_net
  [$latch findITerm GATE_N] connect $partition_clock
  set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
  [$latch findITerm Q] connect $previous
  foreach inst [list $latch $tie] {
    foreach supply {VDD VSS} {
      [$inst findITerm $supply] connect [$block findNet $supply]
    }
    $inst setLocation {*}[location_near [$partition_out getBBox]]
    $inst setPlacementStatus PLACED
  }
  foreach member $members {
    set inst [lindex $member 2]
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName]_scan_q]
    }
    set previous [$output getNet]
  }

  # last flop drives what the partition output drove before
  set tail [lindex $members end 2]
  set buffer [odb::dbInst_create $block $buffer_master scan_chain${chain}_tail]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $chain_net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setLocation {*}[location $tail]
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain: u_group$group chain [expr {$chain % 4}], lockup latch, then [llength $members] [clock_domain $tail] flops"
}
