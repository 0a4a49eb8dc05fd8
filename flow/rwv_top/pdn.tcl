# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, TopMetal1 up, TopMetal2 across. TopMetal2 is the
# top supply layer and carries the block pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions bring their own grid up to TopMetal1 pins, so the top's
# TopMetal2 straps only drop vias onto them.
define_pdn_grid -name partition -macro -cells rwv_group -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Queue banks: their supply pins run up on Metal4, so Metal5 straps cross
# them and reach the core grid's TopMetal1.
define_pdn_grid -name queue_bank -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid queue_bank -layer Metal5 -width 2.4 -pitch 12.0 -offset 6.0
add_pdn_connect -grid queue_bank -layers {Metal4 Metal5}
add_pdn_connect -grid queue_bank -layers {Metal5 TopMetal1}

# Guard the partitions on TopMetal1, so that the core grid's TopMetal1 straps
# stop at their edges instead of running over their own supply pins.
# pdn_release.tcl takes the guards away once the grid is built.
set block [ord::get_db_block]
set guard_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rwv_group"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $guard_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
