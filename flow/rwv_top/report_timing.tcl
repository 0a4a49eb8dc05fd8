# Placed timing of rwv_top at the slow corner, from the repository root

set work [expr {[info exists ::env(TOP_WORK)] ? $::env(TOP_WORK) : "build/rwv_top"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist
set partition_lib [expr {[info exists ::env(PARTITION_LIB_SLOW)] ? $::env(PARTITION_LIB_SLOW) : "build/rwv_group/abstract/rwv_group_slow.lib"}]

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty ${sram}_slow_1p08V_125C.lib
read_liberty $partition_lib
read_db $work/results/3_place.odb
read_sdc constraints/rwv_top.func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set out [open $work/reports/placed_timing.txt w]
proc line {text} {
  upvar out out
  puts $text
  puts $out $text
}

# Summary by clock
foreach clock {clk_core hclk rck0 rck1 rck2 rck3} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -to [get_clocks $clock]]
  if {[llength $paths]} {
    line [format "%-9s worst setup slack %8.3f ns" $clock [get_property [lindex $paths 0] slack]]
  }
}
sta::with_output_to_variable wns { report_wns -digits 3 }
sta::with_output_to_variable tns { report_tns -digits 3 }
sta::with_output_to_variable hold { report_worst_slack -min -digits 3 }
line "[string trim $wns], [string trim $tns], hold [string trim $hold]"

# Failing setup endpoints by start and end unit, with the worst path of each
proc unit_of {name} {
  if {[regexp {^(u_[a-z_0-9]+)} $name -> unit]} {
    return $unit
  }
  return top
}
proc logic_depth {path} {
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr depth
    }
  }
  return [expr {max($depth - 1, 0)}]
}
set counts [dict create]
set worst [dict create]
set failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  incr failing
  set key "[unit_of [get_full_name [get_property $path startpoint]]] [unit_of [get_full_name [get_property $path endpoint]]]"
  dict incr counts $key
  if {![dict exists $worst $key] || [get_property $path slack] < [get_property [dict get $worst $key] slack]} {
    dict set worst $key $path
  }
}
line "failing setup endpoints $failing"
line "\nendpoints  slack   depth  worst path"
set rows {}
dict for {key path} $worst {
  lappend rows [list [get_property $path slack] [format "%9d %7.3f %7d  %s -> %s" [dict get $counts $key] \
    [get_property $path slack] [logic_depth $path] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]]
}
foreach row [lsort -real -index 0 $rows] {
  line [lindex $row 1]
}
close $out

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 3 > $work/reports/placed_paths.txt
