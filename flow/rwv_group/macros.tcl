# Bank placement: two rows whose pins face the central band

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]

set site_width 0.48
set row_height 3.78
set south_strip 110.0
set north_strip 70.0
set bank_gap 20.0
set halo 10.0

set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^u_bank([0-3])[./]u_sram$} [$inst getName] -> index]} {
        error "macro [$inst getName] is not one of the four banks"
    }
    dict set banks $index $inst
}
if {[dict size $banks] != 4} {
    error "found [dict size $banks] banks, expected 4"
}

set master [[dict get $banks 0] getMaster]
set bank_width [expr {[$master getWidth] / double($units)}]
set bank_height [expr {[$master getHeight] / double($units)}]

# Both columns sit flush with the east edge of the core, which leaves the west
# column free for the FIFO read sides, the framers and the routes to the north.
set east_x [expr {$core_x1 - $bank_width}]
set west_x [expr {$east_x - $bank_gap - $bank_width}]
set east_x [expr {$core_x0 + floor(($east_x - $core_x0) / $site_width) * $site_width}]
set west_x [expr {$core_x0 + floor(($west_x - $core_x0) / $site_width) * $site_width}]

# The lower row is mirrored so that its pins face up. Row heights keep the
# bank edges on row boundaries.
set lower_y [expr {$core_y0 + ceil($south_strip / $row_height) * $row_height}]
set upper_y [expr {$core_y1 - ceil(($north_strip + $bank_height) / $row_height) * $row_height}]

set plan [list \
    0 $west_x $lower_y MX \
    1 $east_x $lower_y MX \
    2 $west_x $upper_y R0 \
    3 $east_x $upper_y R0]

foreach {index x y orientation} $plan {
    set inst [dict get $banks $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set margin [expr {round($halo * $units)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
    puts [format "bank %d: %s at (%.2f, %.2f) %s" $index [$inst getName] \
        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [$inst getOrient]]
}

# Keep global placement out of the strips between the banks and the core's
# south and north edges. The banks block every routing layer, so a net from
# there to the band detours round the west end of the bank row, 1.4 mm of wire
# for 0.23 mm of estimate on one net of run 2. The blockages are soft, so
# legalization, the clock tree and repair can still use the rows.
set bank_x0 [expr {$west_x - $halo}]
set strips [list \
    $bank_x0 $core_y0 $core_x1 [expr {$lower_y - $halo}] \
    $bank_x0 [expr {$upper_y + $bank_height + $halo}] $core_x1 $core_y1]
foreach {x0 y0 x1 y1} $strips {
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
    $blockage setSoft
    puts [format "placement blockage (%.2f, %.2f) to (%.2f, %.2f)" $x0 $y0 $x1 $y1]
}
