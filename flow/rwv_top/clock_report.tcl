# Flat insertion and skew of the core tree, one corner per session.
# A partition's flops are its clk_core pin's arrival plus the view's clock
# tree path, whose min and max bound them, under the SDC's late derate.
# CLOCK_PARASITICS names a folder of sign-off's extraction, one SPEF a corner;
# without it the stage's own SPEF or the placement estimate is read.
# CLOCK_REPORT_ONLY=1 reports a miss without failing.

set corner $::env(CLOCK_CORNER)
set stage $::env(CLOCK_STAGE)
set results $::env(TOP_WORK)/results
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist
set partition_lib $::env(PARTITION_LIB_[string toupper $corner])
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]
foreach library [concat [dict get $libraries $corner] [list $partition_lib]] {
  read_liberty $library
}
read_db $results/$stage.odb
source $platform/setRC.tcl
set spef $results/$stage.spef
if {[info exists ::env(CLOCK_PARASITICS)]} {
  set spef $::env(CLOCK_PARASITICS)/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef
  if {![file exists $spef]} {
    utl::error FLW 44 "no extraction at $spef"
  }
}
if {[file exists $spef]} {
  read_spef $spef
} else {
  set ::rc_corner $corner
  source $::env(TOP_HOOKS)/layer_rc.tcl
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
if {![file exists $spef]} {
  estimate_parasitics -placement
}
source $::env(TOP_HOOKS)/clock_tools.tcl

set tree_path [partition_tree_path $partition_lib]

proc summary {label values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  puts [format "%-8s %-5s %-26s %5d  min %6.3f  mean %6.3f  max %6.3f  spread %6.3f ns" \
    $::stage $::corner $label [llength $values] [lindex $sorted 0] [expr {$total / [llength $values]}] \
    [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  return [list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}

proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  return $values
}

set flops [arrivals [top_clock_pins clk_core]]
set banks [arrivals [get_pins *u_queue_bank*/A_CLK]]
set partition_pins [arrivals [get_pins u_group*/clk_core]]
set partition_flops {}
foreach value $partition_pins {
  lappend partition_flops [expr {$value + [dict get $tree_path min] * $::late_derate}] \
    [expr {$value + [dict get $tree_path max] * $::late_derate}]
}

lassign [summary "clk_core top registers" $flops] flop_min flop_mean flop_max
lassign [summary "clk_core queue banks" $banks] bank_min bank_mean bank_max
summary "clk_core partition pins" $partition_pins
summary "clk_core partition flops" $partition_flops
set everything [concat $flops $banks $partition_flops]
lassign [summary "clk_core flat" $everything] all_min all_mean all_max
summary "hclk registers" [arrivals [top_clock_pins hclk]]
puts [format "%-8s %-5s queue bank clock offset %6.3f ns, flat insertion %6.3f ns, flat skew %6.3f ns" \
  $stage $corner [expr {$bank_mean - $flop_mean}] $all_max [expr {$all_max - $all_min}]]
foreach pin [get_pins u_group*/clk_core] {
  puts [format "%-8s %-5s %-26s %6.3f ns" $stage $corner [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# The specification's limits on the flat tree
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 5.1}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.7}]
set misses 0
if {$all_max > $insertion_limit} {
  puts [format "MISS %s %s flat insertion %.3f ns over %.1f ns" $stage $corner $all_max $insertion_limit]
  incr misses
}
if {$all_max - $all_min > $skew_limit} {
  puts [format "MISS %s %s flat skew %.3f ns over %.1f ns" $stage $corner [expr {$all_max - $all_min}] $skew_limit]
  incr misses
}
if {$misses && !([info exists ::env(CLOCK_REPORT_ONLY)] && $::env(CLOCK_REPORT_ONLY))} {
  exit 1
}
