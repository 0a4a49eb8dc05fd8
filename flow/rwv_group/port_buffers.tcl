# Port buffers moved to their pins

# The placer leaves the buffer of a report output next to the verdict
# registers, up to 1 mm from the pin on the north edge. In run 2 output1177
# drove 318 fF, and repair left the report outputs at up to 0.93 ns of slew
# in this run's first tree. Each data port's buffer is moved into
# the row at its pin, so that the long wire lies inside the partition, where
# repair can buffer it. Clock ports are left alone: rck_capture.tcl places
# their buffers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] > [$core yMax]} {
        set y [expr {[$core yMax] - $row_height}]
    } elseif {[$box yMax] < [$core yMin]} {
        set y [$core yMin]
    } else {
        continue
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
puts "port buffers moved to their pins: $moved"
detailed_placement
