name,figure,value
heulandite,bench_error_flag_cycles,79
heulandite,bench_lanes,256
heulandite,bench_wordline_cycles,2048
heulandite,cell_area_um2,8946.3
heulandite,core_area_um2,60581.2
heulandite,die_area_um2,60769.3
heulandite,excepted_endpoints,112
heulandite,exceptions,34
heulandite,hold_slack_ns,0.014183
heulandite,max_delays_ns,1
heulandite,period_ns,1.25
heulandite,power_mw,252.782
heulandite,setup_slack_ns,0.173117
heulandite,synth_cells,43373
heulandite,timed_endpoints,54934
heulandite,wire_length_um,1.06352e+06
heulandite,wordline_cycles_excess,0
heulandite_eco1,bench_error_flag_cycles,79
heulandite_eco1,bench_lanes,256
heulandite_eco1,bench_wordline_cycles,2048
heulandite_eco1,cell_area_um2,9008.75
heulandite_eco1,core_area_um2,60581.2
heulandite_eco1,die_area_um2,60769.3
heulandite_eco1,excepted_endpoints,112
heulandite_eco1,exceptions,34
heulandite_eco1,hold_slack_ns,0.013059
heulandite_eco1,max_delays_ns,1
heulandite_eco1,period_ns,1.25
heulandite_eco1,power_mw,252.804
heulandite_eco1,setup_slack_ns,0.172345
heulandite_eco1,synth_cells,43637
heulandite_eco1,timed_endpoints,55466
heulandite_eco1,wire_length_um,1.0682e+06
heulandite_eco1,wordline_cycles_excess,0
