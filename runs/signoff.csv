name,figure,value
heulandite,bench_error_flag_cycles,79
heulandite,bench_lanes,256
heulandite,bench_wordline_cycles,2048
heulandite,cell_area_um2,9261.92
heulandite,core_area_um2,60581.2
heulandite,die_area_um2,60769.3
heulandite,excepted_endpoints,116
heulandite,exceptions,34
heulandite,hold_slack_ns,0.01347
heulandite,max_delays_ns,1
heulandite,period_ns,1.25
heulandite,power_mw,253.966
heulandite,setup_slack_ns,0.190581
heulandite,synth_cells,43667
heulandite,timed_endpoints,55474
heulandite,wire_length_um,1.04519e+06
heulandite,wordline_cycles_excess,0
heulandite_eco2,bench_error_flag_cycles,79
heulandite_eco2,bench_lanes,256
heulandite_eco2,bench_wordline_cycles,2048
heulandite_eco2,cell_area_um2,9261.92
heulandite_eco2,core_area_um2,60581.2
heulandite_eco2,die_area_um2,60769.3
heulandite_eco2,excepted_endpoints,116
heulandite_eco2,exceptions,34
heulandite_eco2,hold_slack_ns,0.01347
heulandite_eco2,max_delays_ns,1
heulandite_eco2,period_ns,1.25
heulandite_eco2,power_mw,253.966
heulandite_eco2,setup_slack_ns,0.19058
heulandite_eco2,synth_cells,43541
heulandite_eco2,timed_endpoints,55474
heulandite_eco2,wire_length_um,1.0452e+06
heulandite_eco2,wordline_cycles_excess,0
heulandite_f900,bench_error_flag_cycles,79
heulandite_f900,bench_lanes,256
heulandite_f900,bench_wordline_cycles,2048
heulandite_f900,cell_area_um2,9261.92
heulandite_f900,core_area_um2,60581.2
heulandite_f900,die_area_um2,60769.3
heulandite_f900,excepted_endpoints,116
heulandite_f900,exceptions,34
heulandite_f900,hold_slack_ns,0.01347
heulandite_f900,max_delays_ns,1
heulandite_f900,period_ns,1.111
heulandite_f900,power_mw,283.9
heulandite_f900,setup_slack_ns,0.055681
heulandite_f900,synth_cells,43667
heulandite_f900,timed_endpoints,55474
heulandite_f900,wire_length_um,1.04519e+06
heulandite_f900,wordline_cycles_excess,0
heulandite_f900_eco2,bench_error_flag_cycles,79
heulandite_f900_eco2,bench_lanes,256
heulandite_f900_eco2,bench_wordline_cycles,2048
heulandite_f900_eco2,cell_area_um2,9261.92
heulandite_f900_eco2,core_area_um2,60581.2
heulandite_f900_eco2,die_area_um2,60769.3
heulandite_f900_eco2,excepted_endpoints,116
heulandite_f900_eco2,exceptions,34
heulandite_f900_eco2,hold_slack_ns,0.01347
heulandite_f900_eco2,max_delays_ns,1
heulandite_f900_eco2,period_ns,1.111
heulandite_f900_eco2,power_mw,283.9
heulandite_f900_eco2,setup_slack_ns,0.055681
heulandite_f900_eco2,synth_cells,43541
heulandite_f900_eco2,timed_endpoints,55474
heulandite_f900_eco2,wire_length_um,1.0452e+06
heulandite_f900_eco2,wordline_cycles_excess,0
