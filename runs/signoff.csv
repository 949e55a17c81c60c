name,figure,value
prach,bench_correlation_cycles,773
prach,bench_sweep_cycles,29087
prach,cell_area_um2,6849.3
prach,core_area_um2,20785.2
prach,die_area_um2,21573.7
prach,excepted_endpoints,16508
prach,exceptions,14
prach,hold_slack_ns,0.007766
prach,max_delays_ns,17.1236
prach,period_ns,0.9042
prach,power_mw,43.2227
prach,setup_slack_ns,0.178232
prach,synth_cells,38970
prach,timed_endpoints,36867
prach,wire_length_um,318890
prach_b,bench_correlation_cycles,773
prach_b,bench_sweep_cycles,29087
prach_b,cell_area_um2,6767.2
prach_b,core_area_um2,20831.9
prach_b,die_area_um2,21499.1
prach_b,excepted_endpoints,16442
prach_b,exceptions,14
prach_b,hold_slack_ns,0.007352
prach_b,max_delays_ns,17.1236
prach_b,period_ns,0.9042
prach_b,power_mw,42.7632
prach_b,setup_slack_ns,0.133979
prach_b,synth_cells,38782
prach_b,timed_endpoints,36782
prach_b,wire_length_um,258293
prach_b_fast,bench_correlation_cycles,773
prach_b_fast,bench_sweep_cycles,29087
prach_b_fast,cell_area_um2,6767.2
prach_b_fast,core_area_um2,20831.9
prach_b_fast,die_area_um2,21499.1
prach_b_fast,excepted_endpoints,16442
prach_b_fast,exceptions,14
prach_b_fast,hold_slack_ns,0.007352
prach_b_fast,max_delays_ns,16.2194
prach_b_fast,period_ns,0.7398
prach_b_fast,power_mw,48.9423
prach_b_fast,setup_slack_ns,0.025886
prach_b_fast,synth_cells,38782
prach_b_fast,timed_endpoints,36782
prach_b_fast,wire_length_um,258293
prach_fast,bench_correlation_cycles,773
prach_fast,bench_sweep_cycles,29087
prach_fast,cell_area_um2,6849.3
prach_fast,core_area_um2,20785.2
prach_fast,die_area_um2,21573.7
prach_fast,excepted_endpoints,16508
prach_fast,exceptions,14
prach_fast,hold_slack_ns,0.007766
prach_fast,max_delays_ns,16.2194
prach_fast,period_ns,0.7398
prach_fast,power_mw,49.4392
prach_fast,setup_slack_ns,0.013832
prach_fast,synth_cells,38970
prach_fast,timed_endpoints,36867
prach_fast,wire_length_um,318890
