name,figure,value
prach,bench_correlation_cycles,773
prach,bench_sweep_cycles,29087
prach,cell_area_um2,7021.28
prach,core_area_um2,20785.2
prach,die_area_um2,21573.7
prach,excepted_endpoints,2032
prach,exceptions,12
prach,hold_slack_ns,0.008683
prach,max_delays_ns,14.9042
prach,period_ns,0.9042
prach,power_mw,45.5105
prach,setup_slack_ns,0.18998
prach,synth_cells,39507
prach,timed_endpoints,30544
prach,wire_length_um,309827
prach_fast,bench_correlation_cycles,773
prach_fast,bench_sweep_cycles,29087
prach_fast,cell_area_um2,7021.28
prach_fast,core_area_um2,20785.2
prach_fast,die_area_um2,21573.7
prach_fast,excepted_endpoints,2032
prach_fast,exceptions,12
prach_fast,hold_slack_ns,0.008683
prach_fast,max_delays_ns,14.7398
prach_fast,period_ns,0.7398
prach_fast,power_mw,52.2347
prach_fast,setup_slack_ns,0.032934
prach_fast,synth_cells,39507
prach_fast,timed_endpoints,30544
prach_fast,wire_length_um,309827
prach_b,bench_correlation_cycles,773
prach_b,bench_sweep_cycles,29087
prach_b,cell_area_um2,6996.45
prach_b,core_area_um2,20831.9
prach_b,die_area_um2,21499.1
prach_b,excepted_endpoints,2024
prach_b,exceptions,12
prach_b,hold_slack_ns,0.007302
prach_b,max_delays_ns,14.9042
prach_b,period_ns,0.9042
prach_b,power_mw,44.978
prach_b,setup_slack_ns,0.202395
prach_b,synth_cells,40514
prach_b,timed_endpoints,30500
prach_b,wire_length_um,299087
prach_b_fast,bench_correlation_cycles,773
prach_b_fast,bench_sweep_cycles,29087
prach_b_fast,cell_area_um2,6996.45
prach_b_fast,core_area_um2,20831.9
prach_b_fast,die_area_um2,21499.1
prach_b_fast,excepted_endpoints,2024
prach_b_fast,exceptions,12
prach_b_fast,hold_slack_ns,0.007302
prach_b_fast,max_delays_ns,14.7398
prach_b_fast,period_ns,0.7398
prach_b_fast,power_mw,51.6403
prach_b_fast,setup_slack_ns,0.038198
prach_b_fast,synth_cells,40514
prach_b_fast,timed_endpoints,30500
prach_b_fast,wire_length_um,299087
