# Floorplan and scan targets of the placed rwv_top, from the repository root.
# Exits with status 1 on any miss.

set odb_file [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "build/rwv_top/results/3_place.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "MISS $text"
}

proc um {value} {
  global micron
  return [format %.2f [expr {$value / $micron}]]
}

proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc bus {name high low} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Macros
set partitions {}
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[[$inst getMaster] getName] eq "rwv_group"} {
    lappend partitions $inst
  } else {
    lappend banks $inst
  }
}
if {[llength $partitions] != 4 || [llength $banks] != 2} {
  miss "expected 4 partitions and 2 queue banks, found [llength $partitions] and [llength $banks]"
}

# Partitions in a row on the south side, group 3 at the west, channels of 40 um or less
set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
set names {}
foreach inst $row {
  lappend names [$inst getName]
  if {[$inst getOrient] ne "R0"} {
    miss "[$inst getName] orientation [$inst getOrient], expected R0"
  }
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    miss "[$inst getName] is not fixed"
  }
  if {[[$inst getBBox] yMin] != [[[lindex $row 0] getBBox] yMin]} {
    miss "[$inst getName] is out of the row"
  }
}
if {$names ne {u_group3 u_group2 u_group1 u_group0}} {
  miss "partition order west to east is $names"
}
set channels {}
foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
  set width [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  lappend channels [um $width]
  if {$width > 40.0 * $micron || $width <= 0} {
    miss "channel between [$west getName] and [$east getName] is [um $width] um"
  }
}
puts "channels (um): $channels"

# Keep-outs: a hard blockage over each channel, and no cell in a channel or a bank halo
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [$blockage getBBox]
  }
}
foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
  set covered 0
  foreach box $keepouts {
    if {[$box xMin] <= [[$west getBBox] xMax] && [$box xMax] >= [[$east getBBox] xMin]} {
      set covered 1
    }
  }
  if {!$covered} {
    miss "no keep-out over the channel east of [$west getName]"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach box $keepouts {
    if {[overlap [$inst getBBox] $box]} {
      incr intruders
      break
    }
  }
}
if {$intruders} {
  miss "$intruders cells inside keep-outs"
}

# The strip under the partitions holds only the south ports' buffers
set partition_bottom [[[lindex $row 0] getBBox] yMin]
set strangers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [[$inst getBBox] yMax] > $partition_bottom} {
    continue
  }
  if {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  incr strangers
}
if {$strangers} {
  miss "$strangers cells other than buffers in the strip under the partitions"
}

# Queue banks in the north strip on both sides of the middle, pins facing down
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set partition_top [[[lindex $row 0] getBBox] yMax]
set sides {}
foreach bank $banks {
  set box [$bank getBBox]
  if {[$box yMin] < $partition_top} {
    miss "[$bank getName] is not in the north strip"
  }
  lappend sides [expr {[$box xMax] <= $middle ? "west" : ([$box xMin] >= $middle ? "east" : "middle")}]
  set below 0
  set above 0
  foreach iterm [$bank getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMax] - [$box yMin] < [$box yMax] - [$pin yMin]} {
      incr below
    } else {
      incr above
    }
  }
  if {$above > 0 || $below == 0} {
    miss "[$bank getName] orientation [$bank getOrient]: $above connected pins face up"
  }
}
if {[lsort $sides] ne {east west}} {
  miss "queue banks lie $sides of the middle"
}

# Read registers within 20 um of the A_DOUT pins that they take
set far 0
foreach bank $banks {
  foreach iterm [$bank getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set box [$load getBBox]
      set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
      if {$distance > 20.0 * $micron} {
        incr far
      }
    }
  }
}
if {$far} {
  miss "$far bank read data pins reach a cell more than 20 um away"
}

# Pins: sides, order, and lanes under their partition pins
proc edge_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set south_order {}
foreach group {3 2 1 0} {
  for {set track [expr {8 * $group + 7}]} {$track >= 8 * $group} {incr track -1} {
    if {$track == 8 * $group + 3} {
      lappend south_order rck$group
    }
    lappend south_order "rd_data\[$track\]" "rd_valid\[$track\]"
  }
  lappend south_order {*}[bus we${group}_data 15 0] {*}[bus we${group}_track 2 0] we${group}_valid
}
set north_order [list clk_core rst_n hclk hresetn ahb_hsel {*}[bus ahb_haddr 11 0] \
  {*}[bus ahb_htrans 1 0] ahb_hwrite {*}[bus ahb_hsize 2 0] {*}[bus ahb_hwdata 31 0] ahb_hready \
  {*}[bus ahb_hrdata 31 0] ahb_hreadyout ahb_hresp req_valid req_ready {*}[bus req_data 39 0] \
  scan_clk scan_en scan_mode {*}[bus scan_in 15 0] {*}[bus scan_out 15 0]]
foreach {side order} [list south $south_order north $north_order] {
  set previous -1
  foreach name $order {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      miss "pin $name is missing or unplaced"
      continue
    }
    if {[edge_of $bterm] ne $side} {
      miss "pin $name is on the [edge_of $bterm] side, expected $side"
    }
    if {[pin_x $bterm] <= $previous} {
      miss "pin $name is out of order on the $side side"
    }
    set previous [pin_x $bterm]
  }
}
set ordered [concat $south_order $north_order]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $ordered [$bterm getName]] < 0} {
    miss "pin [$bterm getName] has no place in the pin order"
  }
}

# A lane, rck or echo pin sits under the partition pin that it feeds. The
# port may feed the partition through a port buffer.
proc partition_x {bterm} {
  set nets [list [$bterm getNet]]
  for {set step 0} {$step < 16 && [llength $nets]} {incr step} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "rwv_group" && [$iterm isInputSignal]} {
          set box [$iterm getBBox]
          return [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        if {[$iterm isInputSignal] && [[$inst getMaster] getType] eq "CORE"} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}
set aligned 0
foreach name $south_order {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set x [partition_x $bterm]
  if {$x eq ""} {
    miss "pin $name reaches no partition pin"
  } elseif {abs($x - [pin_x $bterm]) > 0.01 * $micron} {
    miss "pin $name lies [um [expr {[pin_x $bterm] - $x}]] um beside its partition pin"
  } else {
    incr aligned
  }
}
puts "south pins under their partition pins: $aligned of [llength $south_order]"

# Utilization of the placeable core: cells over core less macros and keep-outs
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set free [expr {double([$core dx]) * [$core dy]}]
foreach inst [concat $partitions $banks] {
  set box [$inst getBBox]
  set free [expr {$free - double([$box getDX]) * [$box getDY]}]
}
foreach box $keepouts {
  set inside 1
  foreach inst [concat $partitions $banks] {
    if {[overlap $box [$inst getBBox]]} {
      set inside 0
    }
  }
  if {$inside} {
    set free [expr {$free - double([$box getDX]) * [$box getDY]}]
  }
}
set utilization [expr {100.0 * $cell_area / $free}]
puts [format "utilization %.1f%% of %.0f um2 free core" $utilization [expr {$free / $micron / $micron}]]
if {$utilization > 50.0} {
  miss [format "utilization %.1f%% is above 50%%" $utilization]
}

# Scan chains: partition k/4's chain k mod 4, then top flops to scan_out[k]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
  set group [expr {$chain / 4}]
  set local [expr {$chain % 4}]
  set partition [$block findInst u_group$group]
  set entry [$partition findITerm "scan_in\[$local\]"]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {[partition_x $port] eq ""} {
    miss "scan_in\[$chain\] does not reach a partition"
  }
  # walk back from the scan output to the partition
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops 0
  set lockups 0
  set reached ""
  for {set step 0} {$step < 100000} {incr step} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "rwv_group"} {
      set reached "[$inst getName]/[[$driver getMTerm] getName]"
      break
    }
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL"} {
      incr flops
      set net [$scan_input getNet]
    } elseif {[string match scan_lockup_* [$inst getName]]} {
      # the lockup latch after the partition's scan output (stitch_scan.tcl)
      incr lockups
      set net [[$inst findITerm D] getNet]
    } else {
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input $iterm
        }
      }
      if {$input eq ""} {
        break
      }
      set net [$input getNet]
    }
    if {$net eq "NULL"} {
      break
    }
  }
  if {$reached ne "u_group$group/scan_out\[$local\]"} {
    miss "chain $chain ends at '$reached', expected u_group$group/scan_out\[$local\]"
  }
  if {$flops == 0} {
    miss "chain $chain has no top flops"
  }
  if {$lockups != 1} {
    miss "chain $chain passes $lockups lockup latches, expected 1"
  }
  incr chained $flops
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match scan_lockup_* [$inst getName]]} {
    continue
  }
  if {[string match sg13g2_dfr* $name] || [string match sg13g2_dl* $name]} {
    incr plain_flops
  }
}
puts "scan flops $scan_flops, on chains $chained, plain flops $plain_flops"
if {$chained != $scan_flops} {
  miss "[expr {$scan_flops - $chained}] scan flops are on no chain"
}
if {$plain_flops} {
  miss "$plain_flops flops or latches are not scan cells"
}

# Routing layers: the flow's and the limits'
proc setting {file key} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[regexp -line "^\\s*(?:export\\s+)?$key\\s*\\??=\\s*\"?(\\S+?)\"?\\s*$" $text -> value]} {
    return $value
  }
  return ""
}
set limit_signal [setting signoff/rwv_top.limits.toml top_layer]
set limit_supply [setting signoff/rwv_top.limits.toml top_supply_layer]
set flow_signal [setting flow/rwv_top/config.mk MAX_ROUTING_LAYER]
puts "routing: signals up to $flow_signal (limit $limit_signal), supply up to $limit_supply"
if {$flow_signal ne $limit_signal} {
  miss "MAX_ROUTING_LAYER is '$flow_signal', the limit is '$limit_signal'"
}
set tech [ord::get_db_tech]
set supply_top [[$tech findLayer $limit_supply] getRoutingLevel]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_top} {
        miss "supply [$net getName] on [[$box getTechLayer] getName], above $limit_supply"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $limit_signal] getRoutingLevel]} {
        miss "pin [$bterm getName] on [[$box getTechLayer] getName], above $limit_signal"
      }
    }
  }
}

# Top logic in one block under the north pins. Registers stay inside it, with
# 20 um for legalization, and at most 1% of the other logic lies outside.
# Buffers and tie cells may sit anywhere along the wires to the partitions.
set logic_half [expr {[setting flow/rwv_top/config.mk TOP_LOGIC_WIDTH] * $micron / 2 + 20 * $micron}]
set registers_outside 0
set logic_outside 0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock] || ![$inst isPlaced] || [$box yMin] < $partition_top} {
    continue
  }
  if {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_tie* [$master getName]]} {
    continue
  }
  set outside [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle) > $logic_half}]
  if {[$master findMTerm SCD] ne "NULL"} {
    incr registers_outside $outside
  } else {
    incr logic_cells
    incr logic_outside $outside
  }
}
puts "top logic outside its block: $registers_outside registers, $logic_outside of $logic_cells other cells"
if {$registers_outside} {
  miss "$registers_outside registers outside the top logic's block"
}
if {$logic_outside > 0.01 * $logic_cells} {
  miss "$logic_outside logic cells outside the top logic's block"
}

# Legal placement and connected supplies
if {[catch {check_placement} message]} {
  miss "placement: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    miss "supply $net: $message"
  }
}

if {$misses} {
  puts "check_targets: $misses misses"
  exit 1
}
puts "check_targets: all targets met"
