name,figure,value
kagu_rau,bench_atomics_per_cycle,1
kagu_rau,bench_cycles,24346
kagu_rau,bench_hit_latency_cycles,6
kagu_rau,cell_area_um2,12379.4
kagu_rau,core_area_um2,58949.4
kagu_rau,die_area_um2,61096.6
kagu_rau,excepted_endpoints,8
kagu_rau,exceptions,10
kagu_rau,hold_slack_ns,0.008867
kagu_rau,max_delays_ns,0.888889
kagu_rau,period_ns,0.888889
kagu_rau,power_mw,226.657
kagu_rau,setup_slack_ns,0.021062
kagu_rau,synth_cells,63906
kagu_rau,timed_endpoints,78232
kagu_rau,wire_length_um,1.17552e+06
kagu_rau_eco1,bench_atomics_per_cycle,1
kagu_rau_eco1,bench_cycles,24346
kagu_rau_eco1,bench_hit_latency_cycles,6
kagu_rau_eco1,cell_area_um2,12379.4
kagu_rau_eco1,core_area_um2,58949.4
kagu_rau_eco1,die_area_um2,61096.6
kagu_rau_eco1,excepted_endpoints,8
kagu_rau_eco1,exceptions,10
kagu_rau_eco1,hold_slack_ns,0.009707
kagu_rau_eco1,max_delays_ns,0.888889
kagu_rau_eco1,period_ns,0.888889
kagu_rau_eco1,power_mw,226.658
kagu_rau_eco1,setup_slack_ns,0.021076
kagu_rau_eco1,synth_cells,63762
kagu_rau_eco1,timed_endpoints,78236
kagu_rau_eco1,wire_length_um,1.17681e+06
