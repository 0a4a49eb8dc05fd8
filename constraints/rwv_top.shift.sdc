# rwv_top, scan shift

# Tester budget (ns), a quarter of the shift period each way
set tester_max 10.0

# Port groups
proc rwv_lane_ports {group} {
  set names {}
  for {set track [expr {8 * $group}]} {$track < 8 * $group + 8} {incr track} {
    lappend names rd_data\[$track\] rd_valid\[$track\]
  }
  return [get_ports $names]
}
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set quiet_inputs [concat [get_ports {we0_* we1_* we2_* we3_* req_ready ahb_hsel ahb_haddr[*] ahb_htrans[*]}] \
  [get_ports {ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}] \
  [rwv_lane_ports 0] [rwv_lane_ports 1] [rwv_lane_ports 2] [rwv_lane_ports 3]]
set quiet_outputs [get_ports {req_valid req_data[*] ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# Scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Both clock muxes at the top and the rck muxes in the partitions pass
# scan_clk, and the reset synchronizers pass their inputs through.
set_case_analysis 1 [get_ports scan_mode]
# Every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Resets are held inactive while shifting, so that no domain clears
set_case_analysis 1 [get_ports {rst_n hresetn}]
# The readback clocks reach only the partitions' rck muxes, which pass
# scan_clk here, so they are taken as stopped
set_case_analysis 0 [get_ports {rck0 rck1 rck2 rck3}]

# Board side
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

source /opt/signoff/sdc.tcl

# Scan ports
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max $tester_max $scan_inputs
set_input_delay {*}$scan_outside -min 0.0 $scan_inputs
set_output_delay {*}$scan_outside -max $tester_max $scan_outputs
set_output_delay {*}$scan_outside -min 0.0 $scan_outputs

# Functional ports are quiet during shift but keep a delay, so that paths
# through the partitions' ports stay timed on scan_clk
set_input_delay {*}$scan_outside -max $tester_max $quiet_inputs
set_input_delay {*}$scan_outside -min 0.0 $quiet_inputs
set_output_delay {*}$scan_outside -max $tester_max $quiet_outputs
set_output_delay {*}$scan_outside -min 0.0 $quiet_outputs
