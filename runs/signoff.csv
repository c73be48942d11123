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
cse,cell_area_um2,16010.5
cse,core_area_um2,72811.4
cse,die_area_um2,75209.5
cse,hold_slack_ns,0.008214
cse,period_ns,0.7407
cse,power_mw,100.635
cse,setup_slack_ns,0.007301
cse,synth_cells,77211
cse,wire_length_um,1.4282e+06
