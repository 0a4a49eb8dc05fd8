# Partitions and queue banks, found by master

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_y1 [$core yMax]
set die_x1 [[$block getDieArea] xMax]
set site_width [expr {round(0.48 * $micron)}]
set row_height [expr {round(3.78 * $micron)}]

proc snap {value origin pitch} {
  return [expr {$origin + $pitch * int(floor(double($value - $origin) / $pitch))}]
}

set partitions {}
set queue_banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "rwv_group"} {
    lappend partitions [list [$inst getName] $inst]
  } else {
    lappend queue_banks [list [$inst getName] $inst]
  }
}
if {[llength $partitions] != 4 || [llength $queue_banks] != 2} {
  utl::error FLW 1 "expected 4 partitions and 2 queue banks, found [llength $partitions] and [llength $queue_banks]"
}

# Partitions in a row, group 3 at the west. Their x is a multiple of 3.36 um,
# on both the 0.48 um cell grid and the 0.42 um grid of their Metal4 pins.
set partition_pitch [expr {round(3.36 * $micron)}]
set channel [expr {round($::env(PARTITION_CHANNEL) * $micron)}]
set side [expr {round($::env(PARTITION_SIDE) * $micron)}]
set south [expr {round($::env(SOUTH_STRIP) * $micron)}]
set partition_y [expr {[snap [expr {$south - 1}] $core_y0 $row_height] + $row_height}]
set x $side
foreach entry [lsort -decreasing -index 0 $partitions] {
  set inst [lindex $entry 1]
  set x [snap $x 0 $partition_pitch]
  $inst setOrient R0
  $inst setLocation $x $partition_y
  $inst setPlacementStatus LOCKED
  puts "[$inst getName] at [expr {$x / double($micron)}] [expr {$partition_y / double($micron)}]"
  set width [[$inst getMaster] getWidth]
  set x [expr {$x + $width + $channel}]
}
set partition_top [expr {$partition_y + [[[lindex $partitions 0 1] getMaster] getHeight]}]

# Queue banks against the north edge on both sides of the middle, pins down.
# The gap between them holds the top logic under the north pins: the AHB
# registers, their read multiplexer and the hold delay cells of the AHB
# ports, which the 0.5 ns hold uncertainty of hclk calls for on every input
# and register path. With 480 um, release 1.2's first layout
# (release_1_2_signoff_1) filled the rows under the pins: 40 um windows there
# held 0.9 to 1.05 of their area in cells after the clock tree stage's
# repair, legalisation moved cells up to 197 um out of the gap, and the AHB
# read path missed setup by 2.758 ns at sign-off. Trials of the clock tree
# stage gave -1.20 ns with 720 um and 0.00 ns with 960 um, with a setup
# estimate of +0.41 ns on hclk after global route (run record
# release_1_2_signoff_2).
set middle [expr {$die_x1 / 2}]
set bank_gap [expr {round(960 * $micron)}]
set bank_top [expr {$core_y1 - round(10.0 * $micron)}]
foreach entry [lsort -index 0 $queue_banks] east {0 1} {
  set inst [lindex $entry 1]
  set master [$inst getMaster]
  set y [expr {$bank_top - [$master getHeight]}]
  set y [expr {$core_y0 + $row_height * int(($y - $core_y0) / $row_height)}]
  if {$east} {
    set x [snap [expr {$middle + $bank_gap / 2}] $core_x0 $site_width]
  } else {
    set x [snap [expr {$middle - $bank_gap / 2 - [$master getWidth]}] $core_x0 $site_width]
  }
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  puts "[$inst getName] at [expr {$x / double($micron)}] [expr {$y / double($micron)}]"
}

# Keep-outs: the channels and side strips beside the partitions, and a halo
# around each bank
set edges [list [$core xMin]]
foreach entry [lsort -decreasing -index 0 $partitions] {
  set box [[lindex $entry 1] getBBox]
  lappend edges [$box xMin] [$box xMax]
}
lappend edges [$core xMax]
foreach {x0 x1} $edges {
  if {$x1 > $x0} {
    set blockage [odb::dbBlockage_create $block $x0 $partition_y $x1 $partition_top]
  }
}
set halo [expr {round(10.0 * $micron)}]
foreach entry $queue_banks {
  set box [[lindex $entry 1] getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $row_height}] \
    [expr {[$box xMax] + $halo}] [expr {min([$box yMax] + $halo, $core_y1)}]
}

# The north strip beside the top logic's block is closed for global placement
# only. global_place_done.tcl opens it again, so that repair can still buffer
# the long wires to the outer partitions' north pins.
set logic_half [expr {round($::env(TOP_LOGIC_WIDTH) * $micron / 2)}]
set logic_west [snap [expr {$middle - $logic_half}] $core_x0 $site_width]
set logic_east [snap [expr {$middle + $logic_half}] $core_x0 $site_width]
odb::dbBlockage_create $block [$core xMin] $partition_top $logic_west $core_y1
odb::dbBlockage_create $block $logic_east $partition_top [$core xMax] $core_y1

# The strip under the partitions is for the port buffers of the lanes and the
# write-echo inputs. Global placement would spread top logic into it, so it is
# blocked here and opened again once port_buffers.tcl has moved the buffers in.
odb::dbBlockage_create $block [$core xMin] $core_y0 [$core xMax] $partition_y
