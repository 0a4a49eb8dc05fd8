name,figure,value
rwv_group,bench_fail_latency_cycles,9
rwv_group,bench_rewrite_cycles,1
rwv_group,cell_area_um2,838793
rwv_group,core_area_um2,2.4762e+06
rwv_group,die_area_um2,2.54959e+06
rwv_group,excepted_endpoints,346
rwv_group,exceptions,15
rwv_group,hold_slack_ns,0.039254
rwv_group,max_delays_ns,28
rwv_group,period_ns,8.333
rwv_group,power_mw,45.9255
rwv_group,setup_slack_ns,0.242217
rwv_group,synth_cells,44946
rwv_group,timed_endpoints,29871
rwv_group,wire_length_um,2.77046e+06
rwv_group-1.1,bench_fail_latency_cycles,9
rwv_group-1.1,bench_rewrite_cycles,1
rwv_group-1.1,cell_area_um2,970336
rwv_group-1.1,core_area_um2,2.4762e+06
rwv_group-1.1,die_area_um2,2.54959e+06
rwv_group-1.1,excepted_endpoints,346
rwv_group-1.1,exceptions,15
rwv_group-1.1,hold_slack_ns,0.004615
rwv_group-1.1,max_delays_ns,28
rwv_group-1.1,period_ns,8.333
rwv_group-1.1,power_mw,52.0585
rwv_group-1.1,setup_slack_ns,0.108545
rwv_group-1.1,synth_cells,51781
rwv_group-1.1,timed_endpoints,31671
rwv_group-1.1,wire_length_um,3.60756e+06
rwv_group-1.2,bench_fail_latency_cycles,9
rwv_group-1.2,bench_rewrite_cycles,1
rwv_group-1.2,cell_area_um2,917020
rwv_group-1.2,core_area_um2,2.4762e+06
rwv_group-1.2,die_area_um2,2.54959e+06
rwv_group-1.2,excepted_endpoints,346
rwv_group-1.2,exceptions,15
rwv_group-1.2,hold_slack_ns,0.050726
rwv_group-1.2,max_delays_ns,28
rwv_group-1.2,period_ns,8.333
rwv_group-1.2,power_mw,50.5914
rwv_group-1.2,setup_slack_ns,0.19212
rwv_group-1.2,synth_cells,51417
rwv_group-1.2,timed_endpoints,31711
rwv_group-1.2,wire_length_um,3.13715e+06
rwv_group-1.3,bench_fail_latency_cycles,9
rwv_group-1.3,bench_rewrite_cycles,1
rwv_group-1.3,cell_area_um2,917020
rwv_group-1.3,core_area_um2,2.4762e+06
rwv_group-1.3,die_area_um2,2.54959e+06
rwv_group-1.3,excepted_endpoints,346
rwv_group-1.3,exceptions,15
rwv_group-1.3,hold_slack_ns,0.050726
rwv_group-1.3,max_delays_ns,28
rwv_group-1.3,period_ns,8.333
rwv_group-1.3,power_mw,50.5914
rwv_group-1.3,setup_slack_ns,0.19212
rwv_group-1.3,synth_cells,51417
rwv_group-1.3,timed_endpoints,31711
rwv_group-1.3,wire_length_um,3.13715e+06
rwv_top,bench_drop_burst_idle_cycles,0
rwv_top,bench_fail_latency_cycles,9
rwv_top,bench_rewrite_cycles,1
rwv_top,bench_toggle_burst0_cycles,2.167
rwv_top,bench_toggle_burst2_cycles,2.071
rwv_top,cell_area_um2,609544
rwv_top,core_area_um2,1.52504e+07
rwv_top,die_area_um2,1.55251e+07
rwv_top,excepted_endpoints,230
rwv_top,exceptions,15
rwv_top,hold_slack_ns,0.066194
rwv_top,max_delays_ns,25
rwv_top,period_ns,8.333
rwv_top,power_mw,225.481
rwv_top,setup_slack_ns,0.004032
rwv_top,synth_cells,36866
rwv_top,timed_endpoints,20275
rwv_top,wire_length_um,2.58741e+06
rwv_top-1.1,bench_drop_burst_idle_cycles,0
rwv_top-1.1,bench_fail_latency_cycles,9
rwv_top-1.1,bench_rewrite_cycles,1
rwv_top-1.1,bench_toggle_burst0_cycles,2.167
rwv_top-1.1,bench_toggle_burst2_cycles,2.071
rwv_top-1.1,cell_area_um2,609816
rwv_top-1.1,core_area_um2,1.52504e+07
rwv_top-1.1,die_area_um2,1.55251e+07
rwv_top-1.1,excepted_endpoints,230
rwv_top-1.1,exceptions,15
rwv_top-1.1,hold_slack_ns,0.066152
rwv_top-1.1,max_delays_ns,25
rwv_top-1.1,period_ns,8.333
rwv_top-1.1,power_mw,250.017
rwv_top-1.1,setup_slack_ns,0
rwv_top-1.1,synth_cells,36772
rwv_top-1.1,timed_endpoints,20275
rwv_top-1.1,wire_length_um,2.58865e+06
rwv_top-1.2,bench_drop_burst_idle_cycles,0
rwv_top-1.2,bench_fail_latency_cycles,9
rwv_top-1.2,bench_rewrite_cycles,1
rwv_top-1.2,bench_toggle_burst0_cycles,2.167
rwv_top-1.2,bench_toggle_burst2_cycles,2.071
rwv_top-1.2,cell_area_um2,637246
rwv_top-1.2,core_area_um2,1.52504e+07
rwv_top-1.2,die_area_um2,1.55251e+07
rwv_top-1.2,excepted_endpoints,230
rwv_top-1.2,exceptions,15
rwv_top-1.2,hold_slack_ns,0.053105
rwv_top-1.2,max_delays_ns,25
rwv_top-1.2,period_ns,8.333
rwv_top-1.2,power_mw,244.956
rwv_top-1.2,setup_slack_ns,0.084833
rwv_top-1.2,synth_cells,38244
rwv_top-1.2,timed_endpoints,20760
rwv_top-1.2,wire_length_um,2.76735e+06
rwv_top-1.3,bench_drop_burst_idle_cycles,0
rwv_top-1.3,bench_fail_latency_cycles,9
rwv_top-1.3,bench_rewrite_cycles,1
rwv_top-1.3,bench_toggle_burst0_cycles,2.167
rwv_top-1.3,bench_toggle_burst2_cycles,2.071
rwv_top-1.3,cell_area_um2,634926
rwv_top-1.3,core_area_um2,1.52504e+07
rwv_top-1.3,die_area_um2,1.55251e+07
rwv_top-1.3,excepted_endpoints,230
rwv_top-1.3,exceptions,15
rwv_top-1.3,hold_slack_ns,0.007874
rwv_top-1.3,max_delays_ns,25
rwv_top-1.3,period_ns,8.333
rwv_top-1.3,power_mw,245.637
rwv_top-1.3,setup_slack_ns,0.091466
rwv_top-1.3,synth_cells,38440
rwv_top-1.3,timed_endpoints,21260
rwv_top-1.3,wire_length_um,2.87413e+06
