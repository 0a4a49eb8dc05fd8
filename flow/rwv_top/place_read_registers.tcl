# Read registers of the queue banks, fixed right under their A_DOUT pins.
# rtl_macro_placer refuses fixed cells in its area, so this runs after it.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_x0 [[$block getCoreArea] xMin]
set core_y0 [[$block getCoreArea] yMin]
set site_width [expr {round(0.48 * $micron)}]
set row_height [expr {round(3.78 * $micron)}]

proc snap {value origin pitch} {
  return [expr {$origin + $pitch * int(floor(double($value - $origin) / $pitch))}]
}

set queue_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "rwv_group"} {
    lappend queue_banks [list [$inst getName] $inst]
  }
}

# The read access leaves about a nanosecond at the slow corner, which a wire
# across the strip would use up. The pins are 11.24 um apart and a scan flop
# is 16.8 um wide, so even and odd bits take the second and third rows below
# the bank, past the one-row gap that keeps the pins reachable.
foreach entry $queue_banks {
  set bank [lindex $entry 1]
  set bank_bottom [[$bank getBBox] yMin]
  set bank_row [expr {$core_y0 + $row_height * (($bank_bottom - $core_y0) / $row_height)}]
  foreach iterm [$bank getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    set register [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] ne [[$register getMaster] findMTerm D]} {
      utl::error FLW 4 "[$bank getName]/A_DOUT\[$bit\] does not drive one register alone"
    }
    set pin [$iterm getBBox]
    set x [snap [expr {([$pin xMin] + [$pin xMax] - [[$register getMaster] getWidth]) / 2}] $core_x0 $site_width]
    set y [expr {$bank_row - $row_height * (2 + $bit % 2)}]
    set orient ""
    foreach row [$block getRows] {
      if {[lindex [$row getOrigin] 1] == $y && [[$row getBBox] xMin] <= $x && [[$row getBBox] xMax] > $x} {
        set orient [$row getOrient]
      }
    }
    if {$orient eq ""} {
      utl::error FLW 5 "no row under [$bank getName] at y [expr {$y / double($micron)}]"
    }
    $register setOrient $orient
    $register setLocation $x $y
    $register setPlacementStatus FIRM
  }
}
