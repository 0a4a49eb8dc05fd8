# Before the clock tree: the top's own clock trunks

# The partitions' flops sit about 2.1 to 2.4 ns (slow corner) behind their
# clk_core pins, 2.3 to 5 mm from the clock mux. The tree builder's own
# trunk buffers every 100 um and clones the mux near the far partition,
# which put the pins 4.9 ns out. So the pins get a balanced binary trunk of
# our own (mux, centre of the row, middle of each pair, pin), with equal
# wire and buffer counts on every leg, and the tree builder only builds the
# register trees below their root nets. cts_repair.tcl then delays those
# roots until the top's flops line up with the partitions' flops.

source $::env(TOP_HOOKS)/clock_tools.tcl

# ORFS sources this inside a procedure, so what the procedures share is global
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::trunk_step [expr {800 * $micron}]
set ::trunk_count 0

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc trunk_buffer {input x y} {
  set name clock_trunk_$::trunk_count
  set buffer [odb::dbInst_create [ord::get_db_block] $::trunk_master $name]
  incr ::trunk_count
  [$buffer findITerm A] connect $input
  set output [clock_net ${name}_out]
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Buffers along an L-shaped wire, vertical leg first, one every
# trunk_step at most and the last at the far end
proc trunk_run {net x0 y0 x1 y1} {
  set vertical [expr {abs($y1 - $y0)}]
  set length [expr {$vertical + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil(double($length) / $::trunk_step)))}]
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$length * $step / $count}]
    if {$along <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical)}]
      set y $y1
    }
    set net [trunk_buffer $net $x $y]
  }
  return $net
}

# Binary trunk from a net at (x, y) to the given pin of every partition,
# returning the leg net of each partition
proc partition_trunk {net x y pin} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rwv_group"} {
      set iterm [$inst findITerm $pin]
      lappend pins [list {*}[iterm_xy $iterm] [$inst getName]]
    }
  }
  set pins [lsort -integer -index 0 $pins]
  if {[llength $pins] != 4} {
    utl::error FLW 41 "expected 4 partition $pin pins, found [llength $pins]"
  }
  set trunk_y [expr {[lindex $pins 0 1] + round(30 * $micron)}]
  set west [expr {([lindex $pins 0 0] + [lindex $pins 1 0]) / 2}]
  set east [expr {([lindex $pins 2 0] + [lindex $pins 3 0]) / 2}]
  set centre [expr {($west + $east) / 2}]

  set centre_net [trunk_run $net $x $y $centre $trunk_y]
  set legs [dict create]
  foreach {middle first second} [list $west 0 1 $east 2 3] {
    set middle_net [trunk_run $centre_net $centre $trunk_y $middle $trunk_y]
    foreach index [list $first $second] {
      lassign [lindex $pins $index] pin_x pin_y name
      dict set legs $name [trunk_run $middle_net $middle $trunk_y $pin_x $trunk_y]
    }
  }
  return $legs
}

# Move every load of a net but those listed to another net
proc move_loads {from to keep} {
  foreach iterm [net_loads $from] {
    if {$iterm in $keep} {
      continue
    }
    $iterm disconnect
    $iterm connect $to
  }
}

# Queue banks leave the net; cts_repair.tcl hangs them on the register tree
set ::bank_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm A_CLK]
    lappend ::bank_clock_pins [list $inst [[$pin getNet] getName]]
    $pin disconnect
  }
}

# Core clock: partition trunk and register root, both fed at the mux
set core_mux [$block findInst u_core_clock_mux.u_mux]
set core_clock [[$core_mux findITerm X] getNet]
lassign [$core_mux getLocation] mux_x mux_y
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rwv_group"} {
    lappend partition_pins [$inst findITerm clk_core]
  }
}
set registers [clock_net core_clock_registers]
move_loads $core_clock $registers $partition_pins
set register_root [odb::dbInst_create $block $::trunk_master core_clock_register_root]
[$register_root findITerm A] connect $core_clock
[$register_root findITerm X] connect $registers
$register_root setLocation $mux_x [expr {$mux_y - round(8 * $micron)}]
$register_root setPlacementStatus PLACED

foreach pin $partition_pins {
  $pin disconnect
}
set legs [partition_trunk $core_clock $mux_x $mux_y clk_core]
foreach pin $partition_pins {
  $pin connect [dict get $legs [[$pin getInst] getName]]
}

# Each lockup latch sits by its partition's scan_out pin and opens while
# that partition's clock is low, so it hangs on the partition's leg.
foreach inst [$block getInsts] {
  if {[regexp {^scan_lockup_(\d+)$} [$inst getName] -> chain]} {
    set gate [$inst findITerm GATE_N]
    $gate disconnect
    $gate connect [dict get $legs u_group[expr {$chain / 4}]]
  }
}

# AHB clock: one root net for the tree builder
set ahb_mux [$block findInst u_ahb_clock_mux.u_mux]
set ahb_clock [[$ahb_mux findITerm X] getNet]
set ahb_registers [clock_net ahb_clock_registers]
move_loads $ahb_clock $ahb_registers {}
set ahb_root [odb::dbInst_create $block $::trunk_master ahb_clock_register_root]
[$ahb_root findITerm A] connect $ahb_clock
[$ahb_root findITerm X] connect $ahb_registers
lassign [$ahb_mux getLocation] x y
$ahb_root setLocation $x [expr {$y - round(8 * $micron)}]
$ahb_root setPlacementStatus PLACED

# scan_clk: a port buffer, then the same trunk to the partitions' scan_clk
# pins, so that in shift they see the same clock arrival as on clk_core
set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]
set scan_pins {}
foreach iterm [net_loads $scan_net] {
  if {[[[$iterm getInst] getMaster] getName] eq "rwv_group"} {
    lappend scan_pins $iterm
  }
}
set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] scan_clk_port_buffer]
set scan_clock [clock_net scan_clock]
[$scan_buffer findITerm X] connect $scan_clock
move_loads $scan_net $scan_clock {}
[$scan_buffer findITerm A] connect $scan_net
lassign [iterm_xy [[$block findInst u_core_clock_mux.u_mux] findITerm A1]] x y
$scan_buffer setLocation $x [expr {$y + round(4 * $micron)}]
$scan_buffer setPlacementStatus PLACED
foreach pin $scan_pins {
  $pin disconnect
}
set legs [partition_trunk $scan_clock $x $y scan_clk]
foreach pin $scan_pins {
  $pin connect [dict get $legs [[$pin getInst] getName]]
}

global_connect
detailed_placement
puts "clock trunk buffers: $::trunk_count"

source $::env(TOP_HOOKS)/layer_rc.tcl
