name,figure,value
prach,bench_correlation_cycles,773
prach,bench_sweep_cycles,29087
prach,cell_area_um2,6945.69
prach,core_area_um2,20785.2
prach,die_area_um2,21573.7
prach,excepted_endpoints,2032
prach,exceptions,12
prach,hold_slack_ns,0.007808
prach,max_delays_ns,14.9042
prach,period_ns,0.9042
prach,power_mw,44.8061
prach,setup_slack_ns,0.178626
prach,synth_cells,40482
prach,timed_endpoints,30544
prach,wire_length_um,317090
prach_fast,bench_correlation_cycles,773
prach_fast,bench_sweep_cycles,29087
prach_fast,cell_area_um2,6945.69
prach_fast,core_area_um2,20785.2
prach_fast,die_area_um2,21573.7
prach_fast,excepted_endpoints,2032
prach_fast,exceptions,12
prach_fast,hold_slack_ns,0.007808
prach_fast,max_delays_ns,14.7398
prach_fast,period_ns,0.7398
prach_fast,power_mw,51.3765
prach_fast,setup_slack_ns,0.014226
prach_fast,synth_cells,40482
prach_fast,timed_endpoints,30544
prach_fast,wire_length_um,317090
