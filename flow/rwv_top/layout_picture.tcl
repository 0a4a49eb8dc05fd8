# Dump the top as rectangles for layout_picture.py, from the repository root

set work [expr {[info exists ::env(TOP_WORK)] ? $::env(TOP_WORK) : "build/rwv_top"}]
read_db [expr {[info exists ::env(TOP_PICTURE_ODB)] ? $::env(TOP_PICTURE_ODB) : "$work/results/3_place.odb"}]
set block [ord::get_db_block]
set out [open $work/reports/layout_boxes.txt w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind [expr {[$master getName] eq "rwv_group" ? "partition" : "bank"}]
  } elseif {[$master findMTerm SCD] ne "NULL"} {
    set kind flop
    foreach {prefix unit} {u_allocator. allocator u_report_arbiter. arbiter u_rewrite_queue. queue} {
      if {[string first $prefix [$inst getName]] == 0} {
        set kind $unit
      }
    }
  } elseif {[regexp {^(clock_trunk_|clkbuf_|core_clock_|ahb_clock_)} [$inst getName]]} {
    set kind clock
  } elseif {[string match sg13g2_fill* [$master getName]]} {
    continue
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        puts $out "strap [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $out
