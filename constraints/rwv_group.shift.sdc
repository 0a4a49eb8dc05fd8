# Partition rwv_group, scan shift mode

# port budgets (ns)
set scan_in_max 10.0
set scan_out_max 10.0
set quiet_max 20.0

# scan_clk reaches the core flops through the clk_core pin, which the top
# drives from its own scan clock mux, and the rck flops through the
# partition's rck muxes.
create_clock -name scan_clk -period 40.0 [get_ports {scan_clk clk_core}]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Shift: the rck muxes pass scan_clk, the reset synchronizers pass rst_n,
# every flop takes its scan input, and the clock gates are open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# rst_n is held inactive while shifting, so that no domain is cleared.
set_case_analysis 1 [get_ports rst_n]

# The channel block stops rck while the partition shifts.
set_case_analysis 0 [get_ports rck]

source constraints/rwv_group.common.tcl

source /opt/signoff/sdc.tcl

# scan chains
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max $scan_in_max [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max $scan_out_max [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports are held still by the tester, so they only get loose budgets.
set quiet_inputs [get_ports {rd_data[*] rd_valid[*] we_data[*] we_track[*] we_valid rpt_ready cfg_enable cfg_threshold[*] group_id[*]}]
set_input_delay {*}$scan_outside -max $quiet_max $quiet_inputs
set_input_delay {*}$scan_outside -min 0.0 $quiet_inputs
set quiet_outputs [get_ports {rpt_valid rpt_set[*] rpt_track[*] rpt_mismatch[*] rpt_flags[*] rpt_age[*]}]
set_output_delay {*}$scan_outside -max $quiet_max $quiet_outputs
set_output_delay {*}$scan_outside -min 0.0 $quiet_outputs
