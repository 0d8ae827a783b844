name,figure,value
sst_lane,bench_clock_pin_latency_cycles,7
sst_lane,bench_pin_edge_rate_meps,122.55
sst_lane,cell_area_um2,420565
sst_lane,core_area_um2,1.60664e+06
sst_lane,die_area_um2,1.62621e+06
sst_lane,excepted_endpoints,0
sst_lane,exceptions,4
sst_lane,hold_slack_ns,0.139199
sst_lane,period_ns,7.14
sst_lane,power_mw,58.1053
sst_lane,setup_slack_ns,0.759474
sst_lane,synth_cells,16913
sst_lane,timed_endpoints,22068
sst_lane,wire_length_um,1.36945e+06
sst_top,bench_clock_pin_latency_cycles,7
sst_top,bench_pin_edge_rate_meps,122.55
sst_top,cell_area_um2,111188
sst_top,core_area_um2,7.91227e+06
sst_top,die_area_um2,7.96963e+06
sst_top,excepted_endpoints,1824
sst_top,exceptions,12
sst_top,hold_slack_ns,0.12878
sst_top,max_delays_ns,47.14
sst_top,period_ns,7.14
sst_top,power_mw,240.143
sst_top,setup_slack_ns,0.368932
sst_top,synth_cells,3144
sst_top,timed_endpoints,7780
sst_top,wire_length_um,842720
sst_top_metal,bench_clock_pin_latency_cycles,7
sst_top_metal,bench_pin_edge_rate_meps,122.55
sst_top_metal,cell_area_um2,111188
sst_top_metal,core_area_um2,7.91227e+06
sst_top_metal,die_area_um2,7.96963e+06
sst_top_metal,excepted_endpoints,1824
sst_top_metal,exceptions,12
sst_top_metal,hold_slack_ns,0.128736
sst_top_metal,max_delays_ns,47.14
sst_top_metal,period_ns,7.14
sst_top_metal,power_mw,240.144
sst_top_metal,setup_slack_ns,0.368637
sst_top_metal,synth_cells,3161
sst_top_metal,timed_endpoints,7780
sst_top_metal,wire_length_um,845086
