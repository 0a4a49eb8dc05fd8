# ECO on the routed top: later partition trunks

# The routed trunks came out faster than their placement estimate (Metal4
# and Metal5 with fewer vias than assumed), while the register tree hardly
# moved, so the top's flops ended about 0.2 ns behind the partitions' flops
# and the flat skew grew to 0.81 ns. This adds buffers at the root of both
# partition trunks (clk_core and scan_clk alike, so shift keeps its
# balance) and routes only the nets that changed.

set work $::env(TOP_WORK)
set eco $::env(ECO_WORK)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist
set target [expr {[info exists ::env(ECO_TRUNK_DELAY)] ? $::env(ECO_TRUNK_DELAY) : 0.22}]

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty ${sram}_slow_1p08V_125C.lib
read_liberty $::env(PARTITION_LIB_SLOW)
read_db $work/results/5_route.odb
source $platform/setRC.tcl
set ::rc_corner slow
source $::env(TOP_HOOKS)/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(TOP_HOOKS)/clock_tools.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set partition_pins [get_pins u_group*/clk_core]
set before [clock_mean $partition_pins]

# Trunk roots: the first trunk buffer behind the core mux and behind the
# scan_clk port buffer
proc trunk_root {net_name} {
  foreach iterm [net_loads [[ord::get_db_block] findNet $net_name]] {
    if {[string match clock_trunk_* [[$iterm getInst] getName]]} {
      return $iterm
    }
  }
  utl::error FLW 50 "no trunk buffer on $net_name"
}
set roots [list [trunk_root core_clk] [trunk_root scan_clock]]

remove_fillers
global_route -start_incremental

set touched {}
set count 0
while {[clock_mean $partition_pins] - $before < $target - 0.02 && $count < 8} {
  foreach root $roots tree {core scan} {
    set net [$root getNet]
    set name ${tree}_trunk_delay_$count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    $root disconnect
    $root connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lassign [[$root getInst] getLocation] x y
    $buffer setLocation $x [expr {$y + 3780}]
    $buffer setPlacementStatus PLACED
    lappend touched $net $output
  }
  incr count
  global_connect
  estimate_parasitics -placement
}
puts [format "trunk delay: %d buffers on each root, partition pins %.3f -> %.3f ns" \
  $count $before [clock_mean $partition_pins]]

# Legalising moves a few neighbours of the new buffers, and their old
# wires would short, so every net of a moved cell is routed again too.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
puts "nets routed again: [llength [lsort -unique $touched]]"
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched. That net's wires go too, and the route runs again.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
for {set attempt 0} {$attempt < 6} {incr attempt} {
  if {![catch {detailed_route -output_drc $eco/reports/5_route_drc.rpt -droute_end_iter 20 -verbose 1} message]} {
    break
  }
  set handle [open $::env(ECO_LOG)]
  set log [read $handle]
  close $handle
  set found [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $log]
  if {![llength $found]} {
    error $message
  }
  lassign [lrange $found end-2 end] -> inst_name pin_name
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  puts "route again without the wires of [$net getName]"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$attempt == 6} {
  utl::error FLW 51 "detailed route of the ECO did not finish"
}
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
check_placement
global_connect
write_db $eco/results/5_route.odb
