name,figure,value
uls_rank,bench_lanes,4
uls_rank,bench_sweep_cycles,277
uls_rank,cell_area_um2,9479.73
uls_rank,core_area_um2,29086.4
uls_rank,die_area_um2,30591.3
uls_rank,excepted_endpoints,4
uls_rank,exceptions,6
uls_rank,hold_slack_ns,0.001461
uls_rank,max_delays_ns,11.176
uls_rank,period_ns,1.176
uls_rank,power_mw,49.8306
uls_rank,setup_slack_ns,0.035097
uls_rank,sweep_overhead_cycles,21
uls_rank,synth_cells,68631
uls_rank,timed_endpoints,35698
uls_rank,wire_length_um,677230
uls_rank_eco1,bench_lanes,4
uls_rank_eco1,bench_sweep_cycles,277
uls_rank_eco1,cell_area_um2,9482
uls_rank_eco1,core_area_um2,29086.4
uls_rank_eco1,die_area_um2,30591.3
uls_rank_eco1,excepted_endpoints,4
uls_rank_eco1,exceptions,6
uls_rank_eco1,hold_slack_ns,0.00146
uls_rank_eco1,max_delays_ns,11.176
uls_rank_eco1,period_ns,1.176
uls_rank_eco1,power_mw,49.8342
uls_rank_eco1,setup_slack_ns,0.035097
uls_rank_eco1,sweep_overhead_cycles,21
uls_rank_eco1,synth_cells,67661
uls_rank_eco1,timed_endpoints,35698
uls_rank_eco1,wire_length_um,677745
