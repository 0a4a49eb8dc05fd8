# Before global routing: layer adjustments and antenna diodes at the partitions

source $::env(TOP_HOOKS)/layer_rc.tcl

# Metal2 carries most pin access, so the global router keeps it lightly
# loaded, which shortens detailed routing. Clock nets keep to Metal4 and
# Metal5, as the tree's balance was estimated.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The partition's abstract has no antenna values, so a net across its edge
# can break the rule in the GDS while check_antennas passes. Each partition
# input gets a diode beside its pin, and each gate that a partition drives
# gets one beside it.
set block [ord::get_db_block]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diodes 0

proc add_diode {net x y} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master partition_antenna_$::diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diodes
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "rwv_group"} {
    continue
  }
  set outline [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      if {[$pin yMax] >= [$outline yMax]} {
        add_diode $net [$pin xMin] [expr {[$outline yMax] + 2000}]
      } else {
        add_diode $net [$pin xMin] [expr {[$outline yMin] - 6000}]
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
          continue
        }
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "antenna diodes at the partitions: $::diodes"

global_connect
detailed_placement
check_placement -verbose
