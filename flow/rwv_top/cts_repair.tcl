# After the clock tree: register roots delayed to the partitions' flops,
# banks on the register tree, then timing repair

source $::env(TOP_HOOKS)/clock_tools.tcl
source $::env(TOP_HOOKS)/layer_rc.tcl
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# Register roots
# The top's flops are aimed at the middle of the partitions' flops at the
# slow corner: the mean of the partition pins plus the middle of the view's
# clock tree path under the SDC's late derate. The views are written from
# sign-off's extraction, and flat timing of route 3 matched this model
# within 0.04 ns once the top was read with that extraction too. Route 3
# aimed 0.25 ns later by an older fit, and its top flops set the flat
# spread (0.754 ns) and the insertion (5.046 ns). Delay gates take the
# coarse part and buffers the rest, added at the root net one at a time
# with the timing measured again after each.
set tree_path [partition_tree_path $::env(PARTITION_LIB_SLOW)]
set partition_pins [get_pins u_group*/clk_core]
set partition_mean [clock_mean $partition_pins]
set partition_middle [expr {([dict get $tree_path min] + [dict get $tree_path max]) / 2.0 * $::late_derate}]
set register_target [expr {$partition_mean + $partition_middle}]
puts [format "partition pins %.3f ns, tree path %.3f to %.3f ns, register target %.3f ns" \
  $partition_mean [dict get $tree_path min] [dict get $tree_path max] $register_target]

proc delay_root {net_name clock target label} {
  set net [[ord::get_db_block] findNet $net_name]
  for {set count 0} {$count < 40} {incr count} {
    estimate_parasitics -placement
    set mean [clock_mean [top_clock_pins $clock]]
    set gap [expr {$target - $mean}]
    if {$gap < 0.05} {
      break
    }
    set master [expr {$gap > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    insert_on_net $net $master ${label}_delay_$count
  }
  puts [format "%s: %d delay cells, register mean %.3f ns against %.3f" $label $count $mean $target]
}
delay_root core_clock_registers clk_core $register_target core_clock
set core_mean [clock_mean [top_clock_pins clk_core]]
# AHB flops share scan_clk in shift, where the scan-out ports are timed
# from one mean arrival, so they follow the core flops.
delay_root ahb_clock_registers hclk $core_mean ahb_clock

# Queue banks
# Each bank gets a buffer of its own, fed from the core tree net whose
# arrival puts the bank's A_CLK about 0.2 ns ahead of the top's flops. The
# early clock gives the read path time and eases hold on the bank inputs,
# which have over 5 ns of setup slack.
set bank_target [expr {$core_mean - 0.2}]
set bank_buffer_delay 0.15
foreach entry $::bank_clock_pins {
  lassign $entry bank
  set pin [$bank findITerm A_CLK]
  lassign [iterm_xy $pin] x y
  set best ""
  set best_error 1e9
  foreach net [clock_tree_nets [[ord::get_db_block] findNet core_clock_registers]] {
    set driver [net_driver $net]
    if {$driver eq "" || [llength [net_loads $net]] >= 8} {
      continue
    }
    lassign [iterm_xy $driver] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > 400000} {
      continue
    }
    set error [expr {abs([iterm_arrival $driver] + $bank_buffer_delay - $bank_target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    utl::error FLW 40 "no core tree net near [$bank getName]"
  }
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_4] \
    [$bank getName]_clock_buffer]
  set bank_net [odb::dbNet_create [ord::get_db_block] [$bank getName]_clock]
  $bank_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $bank_net
  $pin connect $bank_net
  $buffer setLocation [expr {$x - 2000}] [expr {$y - 8000}]
  $buffer setPlacementStatus PLACED
  puts "[$bank getName] A_CLK from [$best getName]"
}
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_groups clk_core

# Repair
report_tns
report_worst_slack -max
report_worst_slack -min
repair_timing_helper -setup

# Hold repair puts its delay cells on the driver nearest the endpoint that
# still has setup slack, which on an input port is often the port itself:
# the minimum input delay is 0 ns against a 0.5 ns hold uncertainty on hclk,
# and in shift against a 0.2 ns margin on the quiet inputs. Ahead of the
# fork that leaves the delay on the long paths too (release_1_2_signoff_1:
# 1.8 ns of delay cells on ahb_htrans[1] to hrdata, -2.76 ns;
# release_1_3_layout_1: 0.67 ns from shift_hold.tcl on req_ready to the
# queue's count, -0.84 ns after global route). The nets of hclk paths and of
# clk_core paths from input ports with less than port_reserve of setup
# slack are held while hold is repaired here and in shift_hold.tcl, which
# reads their list, so the delay goes on the short branches after the fork.
proc path_nets {paths} {
  set nets {}
  foreach path $paths {
    if {$path eq "NULL"} {
      continue
    }
    foreach point [get_property $path points] {
      if {$point eq "NULL"} {
        continue
      }
      set pin [get_property $point pin]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && $net ne "NULL"} {
        lappend nets [get_full_name $net]
      }
    }
  }
  return $nets
}
set port_reserve 2.0
set ahb_nets [path_nets [find_timing_paths -path_delay max -path_group hclk -sort_by_slack \
  -slack_max $port_reserve -group_path_count 20000 -endpoint_path_count 20 -unique_paths_to_endpoint]]
set core_port_nets [path_nets [find_timing_paths -path_delay max -from [all_inputs] -path_group clk_core \
  -sort_by_slack -slack_max $port_reserve -group_path_count 20000 -endpoint_path_count 20 \
  -unique_paths_to_endpoint]]
set held_nets [lsort -unique [concat $ahb_nets $core_port_nets]]
puts "hold repair: [llength [lsort -unique $ahb_nets]] nets of hclk paths and\
  [llength [lsort -unique $core_port_nets]] of clk_core port paths within $port_reserve ns of setup held"
set held_file [open $::env(RESULTS_DIR)/4_held_nets.txt w]
puts $held_file [join $held_nets "\n"]
close $held_file
set_dont_touch [get_nets $held_nets]
repair_timing_helper -hold
unset_dont_touch [get_nets $held_nets]
report_worst_slack -max
repair_timing_helper -setup
detailed_placement
# Legalisation of the hold cells moves cells in the block under the north
# pins (release_1_2_signoff_2: up to 132 um, -1.79 ns after it), so setup is
# repaired once more on the legal placement (0.00 ns after it).
estimate_parasitics -placement
report_worst_slack -max
repair_timing_helper -setup
detailed_placement

check_placement -verbose
global_connect

estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
report_clock_groups clk_core
