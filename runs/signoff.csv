name,figure,value
rwv_group,bench_fail_latency_cycles,9
rwv_group,bench_rewrite_cycles,1
rwv_group,cell_area_um2,838679
rwv_group,core_area_um2,2.4762e+06
rwv_group,die_area_um2,2.54959e+06
rwv_group,excepted_endpoints,346
rwv_group,exceptions,15
rwv_group,hold_slack_ns,0.016765
rwv_group,max_delays_ns,28
rwv_group,period_ns,8.333
rwv_group,power_mw,45.9231
rwv_group,setup_slack_ns,0.242217
rwv_group,synth_cells,44946
rwv_group,timed_endpoints,29871
rwv_group,wire_length_um,2.77033e+06
