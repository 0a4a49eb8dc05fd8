# Open the south strip and put each south port's buffer right under the
# partition pin that it feeds, so that the lanes stay short and straight.

set block [ord::get_db_block]
set core [$block getCoreArea]
set die_y0 [[$block getDieArea] yMin]
set row_height [expr {round(3.78 * [$block getDbUnitsPerMicron])}]

set strip_top ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == [$core yMin] && [$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
    set strip_top [$box yMax]
    odb::dbBlockage_destroy $blockage
  }
}
if {$strip_top eq ""} {
  utl::error FLW 20 "no south strip keep-out found"
}

set moved 0
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getBBox] eq "" || [[[lindex $pins 0] getBBox] yMin] != $die_y0} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]] || ![$iterm isInputSignal]} {
      continue
    }
    set pin [[lindex $pins 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - [[$inst getMaster] getWidth]) / 2}]
    $inst setLocation $x [expr {$strip_top - $row_height}]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "port buffers moved under their pins: $moved"
