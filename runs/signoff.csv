name,figure,value
heulandite,bench_error_flag_cycles,79
heulandite,bench_lanes,256
heulandite,bench_wordline_cycles,2048
heulandite,cell_area_um2,9411.84
heulandite,core_area_um2,60581.2
heulandite,die_area_um2,60769.3
heulandite,excepted_endpoints,112
heulandite,exceptions,34
heulandite,hold_slack_ns,0.010383
heulandite,max_delays_ns,1
heulandite,period_ns,1.25
heulandite,power_mw,254.809
heulandite,setup_slack_ns,0.173535
heulandite,synth_cells,43603
heulandite,timed_endpoints,55466
heulandite,wire_length_um,1.12643e+06
heulandite,wordline_cycles_excess,0
heulandite_eco2,bench_error_flag_cycles,79
heulandite_eco2,bench_lanes,256
heulandite_eco2,bench_wordline_cycles,2048
heulandite_eco2,cell_area_um2,9411.84
heulandite_eco2,core_area_um2,60581.2
heulandite_eco2,die_area_um2,60769.3
heulandite_eco2,excepted_endpoints,112
heulandite_eco2,exceptions,34
heulandite_eco2,hold_slack_ns,0.010383
heulandite_eco2,max_delays_ns,1
heulandite_eco2,period_ns,1.25
heulandite_eco2,power_mw,254.809
heulandite_eco2,setup_slack_ns,0.173535
heulandite_eco2,synth_cells,43596
heulandite_eco2,timed_endpoints,55466
heulandite_eco2,wire_length_um,1.12643e+06
heulandite_eco2,wordline_cycles_excess,0
heulandite_f900,bench_error_flag_cycles,79
heulandite_f900,bench_lanes,256
heulandite_f900,bench_wordline_cycles,2048
heulandite_f900,cell_area_um2,9411.84
heulandite_f900,core_area_um2,60581.2
heulandite_f900,die_area_um2,60769.3
heulandite_f900,excepted_endpoints,112
heulandite_f900,exceptions,34
heulandite_f900,hold_slack_ns,0.010383
heulandite_f900,max_delays_ns,1
heulandite_f900,period_ns,1.111
heulandite_f900,power_mw,284.853
heulandite_f900,setup_slack_ns,0.038635
heulandite_f900,synth_cells,43603
heulandite_f900,timed_endpoints,55466
heulandite_f900,wire_length_um,1.12643e+06
heulandite_f900,wordline_cycles_excess,0
heulandite_f900_eco2,bench_error_flag_cycles,79
heulandite_f900_eco2,bench_lanes,256
heulandite_f900_eco2,bench_wordline_cycles,2048
heulandite_f900_eco2,cell_area_um2,9411.84
heulandite_f900_eco2,core_area_um2,60581.2
heulandite_f900_eco2,die_area_um2,60769.3
heulandite_f900_eco2,excepted_endpoints,112
heulandite_f900_eco2,exceptions,34
heulandite_f900_eco2,hold_slack_ns,0.010383
heulandite_f900_eco2,max_delays_ns,1
heulandite_f900_eco2,period_ns,1.111
heulandite_f900_eco2,power_mw,284.853
heulandite_f900_eco2,setup_slack_ns,0.038635
heulandite_f900_eco2,synth_cells,43596
heulandite_f900_eco2,timed_endpoints,55466
heulandite_f900_eco2,wire_length_um,1.12643e+06
heulandite_f900_eco2,wordline_cycles_excess,0
