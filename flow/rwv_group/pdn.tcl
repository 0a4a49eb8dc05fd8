# Power grid: Metal1 rails, TopMetal1 straps with the block pins, Metal5 over the banks

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {u_bank[0-3][./]u_sram} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {u_bank[0-3][./]u_sram} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {u_bank[0-3][./]u_sram} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The banks' supply pins run upright on Metal4 over the whole macro, so
# horizontal Metal5 straps across each bank pick them up.
define_pdn_grid -name bank -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -halo {2.0 2.0 2.0 2.0} \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid bank -layer Metal5 -width 2.2 -spacing 2.0 -pitch 15.12 -offset 4.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
