name,figure,value
tmu,bench_cycles,46534
tmu,bench_pairs_per_64_clocks,32
tmu,bench_record_latency_clocks,55
tmu,cell_area_um2,704339
tmu,core_area_um2,4.21874e+06
tmu,die_area_um2,4.26694e+06
tmu,excepted_endpoints,8276
tmu,exceptions,16
tmu,hold_slack_ns,0.086941
tmu,max_delays_ns,53.333
tmu,period_ns,13.333
tmu,power_mw,155.737
tmu,setup_slack_ns,0.104562
tmu,synth_cells,48542
tmu,timed_endpoints,54543
tmu,wire_length_um,3.81442e+06
