# Timing and slew repair after the repair at global route

# Run 2 ended global route at -0.04 ns and signed off at -0.14 ns, so setup is
# repaired here once more to 0.25 ns, over the stage's own 0.1 ns. The
# stage's repair ends with hold repair, whose delay cells can drive the bank
# inputs too slowly, so slews are repaired last. Moved and added cells are
# rerouted incrementally.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_timing_helper -setup_margin 0.25
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt

estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
