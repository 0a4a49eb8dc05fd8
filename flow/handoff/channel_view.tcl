# Abstract of the channel block under the top's south edge
#
# The channel block abuts the top, so its north pins sit exactly under the
# top's south pins. Only those pins are known, so the outline's height is a
# placeholder and the whole body is an obstruction.

set out $::env(HANDOFF_DIR)
set height $::env(CHANNEL_HEIGHT)
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $micron}]

# South pins of the top, west to east
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] == [$die yMin]} {
                lappend pins [list [$box xMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName] [$bterm getName]]
            }
        }
    }
}
set pins [lsort -integer -index 0 $pins]
if {[llength $pins] != 4 * 37} {
    utl::error FLW 40 "expected 148 south pins at the top, found [llength $pins]"
}

# Abstract
set lef [open $out/rwv_channel.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO rwv_channel\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE [format %.3f $width] BY [format %.3f $height] ;"
foreach pin $pins {
    lassign $pin x_min x_max y_max layer name
    set depth [expr {($y_max - [$die yMin]) / $micron}]
    puts $lef "  PIN $name\n    DIRECTION OUTPUT ;\n    USE [expr {[string match rck* $name] ? "CLOCK" : "SIGNAL"}] ;\n    PORT\n      LAYER $layer ;"
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$x_min / $micron}] [expr {$height - $depth}] [expr {$x_max / $micron}] $height]
    puts $lef "    END\n  END $name"
}
puts $lef "  OBS\n    LAYER Metal1 ;\n      RECT 0 0 [format %.3f $width] [format %.3f [expr {$height - 2.0}]] ;\n  END\nEND rwv_channel\n\nEND LIBRARY"
close $lef

puts "rwv_channel: [llength $pins] pins over [format %.2f $width] um"
