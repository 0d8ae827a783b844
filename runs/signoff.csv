name,figure,value
sst_lane,bench_clock_pin_latency_cycles,7
sst_lane,bench_pin_edge_rate_meps,122.55
sst_lane,cell_area_um2,398424
sst_lane,core_area_um2,1.60664e+06
sst_lane,die_area_um2,1.62621e+06
sst_lane,excepted_endpoints,0
sst_lane,exceptions,4
sst_lane,hold_slack_ns,0.082643
sst_lane,period_ns,7.14
sst_lane,power_mw,46.8397
sst_lane,setup_slack_ns,0.229317
sst_lane,synth_cells,17009
sst_lane,timed_endpoints,22094
sst_lane,wire_length_um,1.4409e+06
sst_top,bench_clock_pin_latency_cycles,7
sst_top,bench_pin_edge_rate_meps,122.55
sst_top,cell_area_um2,111303
sst_top,core_area_um2,7.91227e+06
sst_top,die_area_um2,7.96963e+06
sst_top,excepted_endpoints,1702
sst_top,exceptions,12
sst_top,hold_slack_ns,0.126607
sst_top,max_delays_ns,47.14
sst_top,own_power_mw,6.03739
sst_top,period_ns,7.14
sst_top,power_mw,193.396
sst_top,setup_slack_ns,0.368831
sst_top,synth_cells,2929
sst_top,timed_endpoints,7611
sst_top,wire_length_um,872788
