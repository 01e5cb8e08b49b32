name,figure,value
combining_core,bench_latency_lane0_cycles,11
combining_core,bench_latency_lane1_cycles,11
combining_core,bench_latency_lane2_cycles,11
combining_core,bench_latency_lane3_cycles,11
combining_core,bench_latency_lane4_cycles,11
combining_core,bench_latency_lane5_cycles,11
combining_core,bench_latency_lane6_cycles,11
combining_core,bench_latency_lane7_cycles,11
combining_core,bench_latency_lane8_cycles,11
combining_core,bench_latency_lane9_cycles,11
combining_core,bench_latency_max_cycles,11
combining_core,bench_latency_spread_cycles,0
combining_core,bench_output_samples,47222
combining_core,bench_update_latency_lane0_cycles,8192
combining_core,bench_update_latency_lane1_cycles,8192
combining_core,bench_update_latency_lane2_cycles,8192
combining_core,bench_update_latency_lane3_cycles,8192
combining_core,bench_update_latency_lane4_cycles,8192
combining_core,bench_update_latency_lane5_cycles,8192
combining_core,bench_update_latency_lane6_cycles,8192
combining_core,bench_update_latency_lane7_cycles,8192
combining_core,bench_update_latency_lane8_cycles,8192
combining_core,bench_update_latency_lane9_cycles,8192
combining_core,bench_update_latency_max_cycles,8192
combining_core,bench_update_latency_min_cycles,8192
combining_core,bench_window_cycles,47222
combining_core,cell_area_um2,1.94883e+06
combining_core,core_area_um2,4.13076e+06
combining_core,die_area_um2,4.24419e+06
combining_core,excepted_endpoints,24800
combining_core,exceptions,17
combining_core,hold_slack_ns,0.120383
combining_core,max_delays_ns,6.45
combining_core,period_ns,6.45
combining_core,power_mw,223.164
combining_core,setup_slack_ns,0.265912
combining_core,spare_cells,3361
combining_core,spare_groups,132
combining_core,synth_cells,106961
combining_core,throughput_samples_per_cycle,1
combining_core,timed_endpoints,98367
combining_core,wire_length_um,6.75839e+06
combining_core_a12,bench_latency_lane0_cycles,11
combining_core_a12,bench_latency_lane10_cycles,11
combining_core_a12,bench_latency_lane11_cycles,11
combining_core_a12,bench_latency_lane1_cycles,11
combining_core_a12,bench_latency_lane2_cycles,11
combining_core_a12,bench_latency_lane3_cycles,11
combining_core_a12,bench_latency_lane4_cycles,11
combining_core_a12,bench_latency_lane5_cycles,11
combining_core_a12,bench_latency_lane6_cycles,11
combining_core_a12,bench_latency_lane7_cycles,11
combining_core_a12,bench_latency_lane8_cycles,11
combining_core_a12,bench_latency_lane9_cycles,11
combining_core_a12,bench_latency_max_cycles,11
combining_core_a12,bench_latency_spread_cycles,0
combining_core_a12,bench_output_samples,48142
combining_core_a12,bench_update_latency_lane0_cycles,8192
combining_core_a12,bench_update_latency_lane10_cycles,8192
combining_core_a12,bench_update_latency_lane11_cycles,8192
combining_core_a12,bench_update_latency_lane1_cycles,8192
combining_core_a12,bench_update_latency_lane2_cycles,8192
combining_core_a12,bench_update_latency_lane3_cycles,8192
combining_core_a12,bench_update_latency_lane4_cycles,8192
combining_core_a12,bench_update_latency_lane5_cycles,8192
combining_core_a12,bench_update_latency_lane6_cycles,8192
combining_core_a12,bench_update_latency_lane7_cycles,8192
combining_core_a12,bench_update_latency_lane8_cycles,8192
combining_core_a12,bench_update_latency_lane9_cycles,8192
combining_core_a12,bench_update_latency_max_cycles,8192
combining_core_a12,bench_update_latency_min_cycles,8192
combining_core_a12,bench_window_cycles,48142
combining_core_a12,cell_area_um2,2.26428e+06
combining_core_a12,core_area_um2,4.79483e+06
combining_core_a12,die_area_um2,4.91752e+06
combining_core_a12,excepted_endpoints,28812
combining_core_a12,exceptions,17
combining_core_a12,hold_slack_ns,0.122158
combining_core_a12,max_delays_ns,6.45
combining_core_a12,period_ns,6.45
combining_core_a12,power_mw,261.512
combining_core_a12,setup_slack_ns,0.320687
combining_core_a12,spare_cells,4311
combining_core_a12,spare_groups,169
combining_core_a12,synth_cells,123744
combining_core_a12,throughput_samples_per_cycle,1
combining_core_a12,timed_endpoints,113519
combining_core_a12,wire_length_um,7.82415e+06
