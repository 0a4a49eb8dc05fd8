# Top pins on Metal4. The lanes, rck and write-echo pins of each group sit
# right under the partition pins that they feed, and the north pins are
# centred on the die.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set track [expr {round(0.42 * $micron)}]

proc partition_pin_x {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "rwv_group"} {
      set box [$iterm getBBox]
      return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  utl::error FLW 2 "port $port reaches no partition pin"
}

proc bus {name high low} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# South edge, west to east
set south_order {}
foreach group {3 2 1 0} {
  for {set track_number [expr {8 * $group + 7}]} {$track_number >= 8 * $group} {incr track_number -1} {
    if {$track_number == 8 * $group + 3} {
      lappend south_order rck$group
    }
    lappend south_order "rd_data\[$track_number\]" "rd_valid\[$track_number\]"
  }
  lappend south_order {*}[bus we${group}_data 15 0] {*}[bus we${group}_track 2 0] we${group}_valid
}
foreach port $south_order {
  set x [expr {$track * round(double([partition_pin_x $port]) / $track) / double($micron)}]
  place_pin -pin_name $port -layer Metal4 -location [list $x 0] -pin_size {0.30 1.00} -force_to_die_boundary
}

# North edge, west to east, centred
set north_order [list clk_core rst_n hclk hresetn ahb_hsel {*}[bus ahb_haddr 11 0] \
  {*}[bus ahb_htrans 1 0] ahb_hwrite {*}[bus ahb_hsize 2 0] {*}[bus ahb_hwdata 31 0] ahb_hready \
  {*}[bus ahb_hrdata 31 0] ahb_hreadyout ahb_hresp req_valid req_ready {*}[bus req_data 39 0] \
  scan_clk scan_en scan_mode {*}[bus scan_in 15 0] {*}[bus scan_out 15 0]]
set pitch [expr {5 * $track}]
set first [expr {[$die xMax] / 2 - $pitch * [llength $north_order] / 2}]
set first [expr {$track * ($first / $track)}]
set y [expr {[$die yMax] / double($micron)}]
foreach port $north_order {
  place_pin -pin_name $port -layer Metal4 -location [list [expr {$first / double($micron)}] $y] \
    -pin_size {0.30 1.00} -force_to_die_boundary
  incr first $pitch
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 3 "pins left unplaced: $unplaced"
}
