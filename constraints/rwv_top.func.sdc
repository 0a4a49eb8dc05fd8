# rwv_top, functional mode

# Port budgets (ns), the specification's
set lane_min 1.1
set lane_max 3.9
set echo_max 3.3
set request_max 4.6
set ahb_max 8.3

# Port groups
proc rwv_lane_ports {group} {
  set names {}
  for {set track [expr {8 * $group}]} {$track < 8 * $group + 8} {incr track} {
    lappend names rd_data\[$track\] rd_valid\[$track\]
  }
  return [get_ports $names]
}
set echo_inputs [get_ports {we0_* we1_* we2_* we3_*}]
set request_inputs [get_ports req_ready]
set request_outputs [get_ports {req_valid req_data[*]}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# Core clock
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Readback clocks
for {set group 0} {$group < 4} {incr group} {
  create_clock -name rck$group -period 10.0 [get_ports rck$group]
}
set_clock_uncertainty 0.2 [get_clocks {rck0 rck1 rck2 rck3}]

# AHB clock
create_clock -name hclk -period 16.667 [get_ports hclk]
set_clock_uncertainty 0.5 [get_clocks hclk]

# Scan is off in this mode, so the clock muxes pass clk_core and hclk and the
# reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports scan_mode]
# The flow leaves scan_en free, so that its net is buffered and the shift
# paths between neighbouring flops get hold repair with the functional ones.
if {![info exists ::env(RWV_SCAN_EN_FREE)] || !$::env(RWV_SCAN_EN_FREE)} {
  # Shift enable held off, so the scan inputs of the flops are not timed here
  set_case_analysis 0 [get_ports scan_en]
}
# The tester holds scan_clk low outside shift, so the partitions' scan clock
# pins carry no clock in this mode
set_case_analysis 0 [get_ports scan_clk]

# Board side
# The hand-off timing view is written without a driving cell, because the
# timing model would count the clock port's driver into every arc.
if {![info exists abstract_view] || !$abstract_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

source /opt/signoff/sdc.tcl

# Readback lanes, centre-aligned DDR, timed from the rck pin on both edges
for {set group 0} {$group < 4} {incr group} {
  set lanes [rwv_lane_ports $group]
  set_input_delay -clock rck$group -max $lane_max $lanes
  set_input_delay -clock rck$group -min $lane_min $lanes
  set_input_delay -clock rck$group -clock_fall -max $lane_max -add_delay $lanes
  set_input_delay -clock rck$group -clock_fall -min $lane_min -add_delay $lanes
}

# Write echo and request port
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max $echo_max $echo_inputs
set_input_delay {*}$core_outside -min 0.0 $echo_inputs
set_input_delay {*}$core_outside -max $request_max $request_inputs
set_input_delay {*}$core_outside -min 0.0 $request_inputs
set_output_delay {*}$core_outside -max $request_max $request_outputs
set_output_delay {*}$core_outside -min 0.0 $request_outputs

# Scan ports, idle in this mode. Chain 0 of each partition starts in its rck
# capture flops, so scan_in[4g] is timed on rck<g> and the others on clk_core.
for {set chain 0} {$chain < 16} {incr chain} {
  set port [get_ports "scan_in\[$chain\]"]
  if {$chain % 4 == 0} {
    set_input_delay -clock rck[expr {$chain / 4}] -max 2.0 $port
    set_input_delay -clock rck[expr {$chain / 4}] -min 0.0 $port
  } else {
    set_input_delay {*}$core_outside -max 2.0 $port
    set_input_delay {*}$core_outside -min 0.0 $port
  }
}

# AHB-Lite
set ahb_outside [at_mean_arrival hclk]
set_input_delay {*}$ahb_outside -max $ahb_max $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max $ahb_max $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# Scan outputs, idle in this mode. Chain 0 ends in the AHB flops, so
# scan_out[0] is timed on hclk and the others on clk_core.
set ahb_scan_output [get_ports {scan_out[0]}]
set core_scan_outputs {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_output_delay {*}$ahb_outside -max 2.0 $ahb_scan_output
set_output_delay {*}$ahb_outside -min 0.0 $ahb_scan_output
set_output_delay {*}$core_outside -max 2.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# Configuration and counter handshakes between hclk and clk_core. The data
# sit in a holding register for at least two cycles of the receiving clock
# before the synchronized request is seen, so one core period bounds every
# path and hold does not apply.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# The core side answers the same way, and CORE_RESET reaches hclk through a synchronizer
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# Asynchronous resets. Assertion is asynchronous and release passes two
# synchronizer stages in each domain, so only a bound on the wire is kept.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# The AHB reset likewise
set_max_delay 16.667 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
