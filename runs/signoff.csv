name,figure,value
dpd_top,bench_latency_cycles,12
dpd_top,bench_samples_per_cycle,1
dpd_top,bench_update_cycles,59971
dpd_top,cell_area_um2,671148
dpd_top,core_area_um2,2.41816e+06
dpd_top,die_area_um2,2.49114e+06
dpd_top,excepted_endpoints,796
dpd_top,exceptions,16
dpd_top,hold_slack_ns,0.02517
dpd_top,max_delays_ns,8
dpd_top,period_ns,8
dpd_top,power_mw,51.8646
dpd_top,setup_slack_ns,0.273757
dpd_top,synth_cells,37263
dpd_top,timed_endpoints,20427
dpd_top,wire_length_um,2.502e+06
dpd_top_4lane,bench_latency_cycles,12
dpd_top_4lane,bench_samples_per_cycle,1
dpd_top_4lane,bench_update_cycles,31383
dpd_top_4lane,cell_area_um2,897359
dpd_top_4lane,core_area_um2,2.78065e+06
dpd_top_4lane,die_area_um2,2.85835e+06
dpd_top_4lane,excepted_endpoints,796
dpd_top_4lane,exceptions,16
dpd_top_4lane,hold_slack_ns,0.016895
dpd_top_4lane,max_delays_ns,8.695
dpd_top_4lane,period_ns,8.695
dpd_top_4lane,power_mw,44.3413
dpd_top_4lane,setup_slack_ns,0.42708
dpd_top_4lane,synth_cells,59222
dpd_top_4lane,timed_endpoints,24380
dpd_top_4lane,wire_length_um,4.37249e+06
