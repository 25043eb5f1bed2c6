name,figure,value
uls_rank,bench_lanes,4
uls_rank,bench_sweep_cycles,277
uls_rank,cell_area_um2,9627.96
uls_rank,core_area_um2,29086.4
uls_rank,die_area_um2,30591.3
uls_rank,excepted_endpoints,4
uls_rank,exceptions,6
uls_rank,hold_slack_ns,0.002133
uls_rank,max_delays_ns,11.176
uls_rank,period_ns,1.176
uls_rank,power_mw,50.1205
uls_rank,setup_slack_ns,0.035643
uls_rank,sweep_overhead_cycles,21
uls_rank,synth_cells,68149
uls_rank,timed_endpoints,35444
uls_rank,wire_length_um,665019
