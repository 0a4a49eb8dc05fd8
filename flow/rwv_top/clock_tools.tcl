# Clock tree helpers shared by the tree hooks and the clock report

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_arrival {iterm} {
  set pin [get_pins [sta_name $iterm]]
  return [get_property $pin arrival_max_rise]
}

# Instance and pin name as STA reads them
proc sta_name {iterm} {
  set name [[$iterm getInst] getName]
  regsub -all {([\[\]])} $name {\\\1} name
  return "$name/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Every net of a clock tree below a net, through buffers, inverters and delay cells
proc clock_tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [net_loads $net] {
      set master [[$iterm getInst] getMaster]
      if {![regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Clock pins of the top's own flops on a clock. Macros and the lockup
# latches, which hang on the partitions' legs, are left out.
proc top_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match sg13g2_* [get_property $cell ref_name]] || [string match scan_lockup_* [get_full_name $cell]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Clock tree path of the partition view's clk_core pin to its rising-edge
# flops: min and max of the rise arcs
proc partition_tree_path {library} {
  set handle [open $library]
  set text [read $handle]
  close $handle
  if {![regexp {pin\("clk_core"\)(.*?)pin\(} $text -> clock_pin]} {
    utl::error FLW 42 "no clk_core pin in $library"
  }
  set path [dict create]
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $clock_pin -> rise]} {
      utl::error FLW 43 "no $kind clock tree path on clk_core in $library"
    }
    dict set path $kind $rise
  }
  return $path
}

# The timer puts the SDC's late derate on the top's cells and wires but not
# on a view's clock tree path, while flat timing derates the partition's own
# tree too. Both tree reports scale the view's path by it.
set ::late_derate 1.05

# Put a cell between a net and all of its loads
proc insert_on_net {net master name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm [net_loads $net] {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  lassign [[net_driver $net] getInst] driver
  lassign [$driver getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# Latency summary of the core tree
proc report_clock_groups {clock} {
  foreach {label pins} [list "$clock registers" [top_clock_pins $clock]] {
    set values {}
    foreach pin $pins {
      lappend values [get_property $pin arrival_max_rise]
    }
    set values [lsort -real $values]
    puts [format "%-22s %5d pins  min %6.3f  mean %6.3f  max %6.3f ns" $label [llength $values] \
      [lindex $values 0] [clock_mean $pins] [lindex $values end]]
  }
  foreach pin [get_pins -quiet {u_group*/clk_core *u_queue_bank*/A_CLK}] {
    puts [format "%-40s arrival %6.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
