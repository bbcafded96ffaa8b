name,figure,value
kagu_rau,bench_atomics_per_cycle,1
kagu_rau,bench_cycles,24346
kagu_rau,bench_hit_latency_cycles,6
kagu_rau,cell_area_um2,12400.3
kagu_rau,core_area_um2,58949.4
kagu_rau,die_area_um2,61096.6
kagu_rau,excepted_endpoints,8
kagu_rau,exceptions,10
kagu_rau,hold_slack_ns,0.010102
kagu_rau,max_delays_ns,1.72222
kagu_rau,period_ns,0.888889
kagu_rau,power_mw,227.225
kagu_rau,setup_slack_ns,0.066615
kagu_rau,synth_cells,64208
kagu_rau,timed_endpoints,78236
kagu_rau,wire_length_um,1.27711e+06
kagu_rau_1200,bench_atomics_per_cycle,1
kagu_rau_1200,bench_cycles,24346
kagu_rau_1200,bench_hit_latency_cycles,6
kagu_rau_1200,cell_area_um2,12400.3
kagu_rau_1200,core_area_um2,58949.4
kagu_rau_1200,die_area_um2,61096.6
kagu_rau_1200,excepted_endpoints,8
kagu_rau_1200,exceptions,10
kagu_rau_1200,hold_slack_ns,0.010102
kagu_rau_1200,max_delays_ns,0.833333
kagu_rau_1200,period_ns,0.833333
kagu_rau_1200,power_mw,241.818
kagu_rau_1200,setup_slack_ns,0.032952
kagu_rau_1200,synth_cells,64208
kagu_rau_1200,timed_endpoints,78236
kagu_rau_1200,wire_length_um,1.27711e+06
