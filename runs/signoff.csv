name,figure,value
prach,bench_correlation_cycles,773
prach,bench_sweep_cycles,29087
prach,cell_area_um2,6780.81
prach,core_area_um2,20785.2
prach,die_area_um2,21573.7
prach,excepted_endpoints,2126
prach,exceptions,12
prach,hold_slack_ns,0.007116
prach,max_delays_ns,14.9042
prach,period_ns,0.9042
prach,power_mw,50.8991
prach,setup_slack_ns,0.177712
prach,synth_cells,40030
prach,timed_endpoints,29458
prach,wire_length_um,299600
prach_eco,bench_correlation_cycles,773
prach_eco,bench_sweep_cycles,29087
prach_eco,cell_area_um2,6782.47
prach_eco,core_area_um2,20785.2
prach_eco,die_area_um2,21573.7
prach_eco,excepted_endpoints,2130
prach_eco,exceptions,12
prach_eco,hold_slack_ns,0.007116
prach_eco,max_delays_ns,14.9042
prach_eco,period_ns,0.9042
prach_eco,power_mw,50.9017
prach_eco,setup_slack_ns,0.17755
prach_eco,synth_cells,39165
prach_eco,timed_endpoints,29466
prach_eco,wire_length_um,300402
prach_fast,bench_correlation_cycles,773
prach_fast,bench_sweep_cycles,29087
prach_fast,cell_area_um2,6780.81
prach_fast,core_area_um2,20785.2
prach_fast,die_area_um2,21573.7
prach_fast,excepted_endpoints,2126
prach_fast,exceptions,12
prach_fast,hold_slack_ns,0.007116
prach_fast,max_delays_ns,14.7398
prach_fast,period_ns,0.7398
prach_fast,power_mw,58.805
prach_fast,setup_slack_ns,0.013312
prach_fast,synth_cells,40030
prach_fast,timed_endpoints,29458
prach_fast,wire_length_um,299600
prach_fast_eco,bench_correlation_cycles,773
prach_fast_eco,bench_sweep_cycles,29087
prach_fast_eco,cell_area_um2,6782.47
prach_fast_eco,core_area_um2,20785.2
prach_fast_eco,die_area_um2,21573.7
prach_fast_eco,excepted_endpoints,2130
prach_fast_eco,exceptions,12
prach_fast_eco,hold_slack_ns,0.007116
prach_fast_eco,max_delays_ns,14.7398
prach_fast_eco,period_ns,0.7398
prach_fast_eco,power_mw,58.808
prach_fast_eco,setup_slack_ns,0.01315
prach_fast_eco,synth_cells,39165
prach_fast_eco,timed_endpoints,29466
prach_fast_eco,wire_length_um,300402
