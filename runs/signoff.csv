name,figure,value
prach,bench_correlation_cycles,773
prach,bench_sweep_cycles,29087
prach,cell_area_um2,6885.49
prach,core_area_um2,20785.2
prach,die_area_um2,21573.7
prach,excepted_endpoints,2264
prach,exceptions,12
prach,hold_slack_ns,0.010098
prach,max_delays_ns,14.9042
prach,period_ns,0.9042
prach,power_mw,50.5329
prach,setup_slack_ns,0.098492
prach,synth_cells,36819
prach,timed_endpoints,29452
prach,wire_length_um,293085
