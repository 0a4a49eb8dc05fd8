# Partition rwv_group, functional mode

# port budgets (ns)
set lane_min 1.0
set lane_max 4.0
set echo_min 0.0
set echo_max 3.6
set report_ready_max 3.5
set report_out_max 4.5
set config_max 3.5
set config_min 0.0
set scan_port_max 2.0
set crossing_max 8.0
set reset_max 4.0
set static_max 16.0

# clk_core
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# rck, both edges capture
create_clock -name rck -period 10.0 [get_ports rck]
set_clock_uncertainty -setup 0.2 [get_clocks rck]
set_clock_uncertainty -hold 0.2 [get_clocks rck]

# Hold the rck muxes and the reset bypass muxes on their functional input.
set_case_analysis 0 [get_ports scan_mode]

# scan_clk is held low outside shift.
set_case_analysis 0 [get_ports scan_clk]

# The flow leaves scan_en free, so that the shift paths between neighbouring
# flops are timed and get hold repair along with the functional ones.
if {![info exists ::env(RWV_SCAN_EN_FREE)] || !$::env(RWV_SCAN_EN_FREE)} {
    # Scan enable is low in functional operation.
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/rwv_group.common.tcl

source /opt/signoff/sdc.tcl

# readback lanes, centre-aligned DDR against the rck pin
set lanes [get_ports {rd_data[*] rd_valid[*]}]
set_input_delay -clock rck -max $lane_max $lanes
set_input_delay -clock rck -max $lane_max -clock_fall -add_delay $lanes
set_input_delay -clock rck -min $lane_min -add_delay $lanes
set_input_delay -clock rck -min $lane_min -clock_fall -add_delay $lanes

# write-echo stream
set core_outside [at_mean_arrival clk_core]
set echo [get_ports {we_data[*] we_track[*] we_valid}]
set_input_delay {*}$core_outside -max $echo_max $echo
set_input_delay {*}$core_outside -min $echo_min $echo

# report port
set_input_delay {*}$core_outside -max $report_ready_max [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rpt_ready]
set report [get_ports {rpt_valid rpt_set[*] rpt_track[*] rpt_mismatch[*] rpt_flags[*] rpt_age[*]}]
set_output_delay {*}$core_outside -max $report_out_max $report
set_output_delay {*}$core_outside -min 0.0 $report

# configuration
set config [get_ports {cfg_enable cfg_threshold[*]}]
set_input_delay {*}$core_outside -max $config_max $config
set_input_delay {*}$core_outside -min $config_min $config

# scan ports, seen as core-clock ports outside shift
set scan_ports [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max $scan_port_max $scan_ports
set_input_delay {*}$core_outside -min 0.0 $scan_ports
set_output_delay {*}$core_outside -max $scan_port_max [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# rst_n is asynchronous. It asserts both reset synchronizers directly and is
# released through them, so only its spread to them is bounded. The zero
# input delay only gives the port a clock for the checks.
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_max_delay $reset_max -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# group_id is tied at the top and never changes, so its paths into the
# framers' header checks only get a loose bound of two core cycles.
set_input_delay {*}$core_outside 0.0 [get_ports {group_id[*]}]
set_max_delay $static_max -ignore_clock_latency -from [get_ports {group_id[*]}]
set_false_path -hold -from [get_ports {group_id[*]}]

# The elastic FIFOs cross from rck to clk_core through Gray write pointers and
# two-stage synchronizers, with the storage read only behind the synchronized
# pointer. The bound keeps pointer skew and storage delay under one core cycle.
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks rck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks rck] -to [get_clocks clk_core]

# Gray read pointers go back from clk_core to the rck write side the same way.
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rck]
