name,figure,value
cse,bench_capture_end_ns,231350
cse,bench_capture_start_ns,68619.1
cse,bench_cycles,321922
cse,bench_iteration_cycles,448
cse,bench_peak_end_ns,468408
cse,bench_peak_start_ns,69471.6
cse,bench_shift_end_ns,6221.2
cse,bench_shift_start_ns,2220.4
cse,bench_sweep_capture_ns,51501
cse,cell_area_um2,15708.5
cse,core_area_um2,72811.4
cse,die_area_um2,75209.5
cse,excepted_endpoints,3092
cse,exceptions,16
cse,hold_slack_ns,0.012545
cse,max_delays_ns,11.2407
cse,period_ns,0.7407
cse,power_mw,99.5306
cse,setup_slack_ns,0.001079
cse,synth_cells,77592
cse,timed_endpoints,86715
cse,wire_length_um,1.40147e+06
cse64,bench_capture_end_ns,123102
cse64,bench_capture_start_ns,68619.1
cse64,bench_cycles,175489
cse64,bench_iteration_cycles,448
cse64,bench_peak_end_ns,177997
cse64,bench_peak_start_ns,69471.6
cse64,bench_shift_end_ns,6221.2
cse64,bench_shift_start_ns,2220.4
cse64,bench_sweep_capture_ns,15412.7
cse64,cell_area_um2,22177.9
cse64,core_area_um2,80174.6
cse64,die_area_um2,82690.3
cse64,excepted_endpoints,3192
cse64,exceptions,16
cse64,hold_slack_ns,0.006895
cse64,max_delays_ns,11.2407
cse64,period_ns,0.7407
cse64,power_mw,126.375
cse64,setup_slack_ns,0.008376
cse64,synth_cells,102911
cse64,timed_endpoints,116304
cse64,wire_length_um,1.70717e+06
