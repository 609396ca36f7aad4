name,figure,value
tmu,bench_cycles,46306
tmu,bench_pairs_per_64_clocks,32
tmu,bench_record_latency_clocks,55
tmu,cell_area_um2,816828
tmu,core_area_um2,4.21874e+06
tmu,die_area_um2,4.26694e+06
tmu,excepted_endpoints,8536
tmu,exceptions,16
tmu,hold_slack_ns,0.090859
tmu,max_delays_ns,53.333
tmu,period_ns,13.333
tmu,power_mw,167.553
tmu,setup_slack_ns,1.09828
tmu,synth_cells,48479
tmu,timed_endpoints,55817
tmu,wire_length_um,3.85733e+06
tmu_eco,bench_cycles,46306
tmu_eco,bench_pairs_per_64_clocks,32
tmu_eco,bench_record_latency_clocks,55
tmu_eco,cell_area_um2,818925
tmu_eco,core_area_um2,4.21874e+06
tmu_eco,die_area_um2,4.26694e+06
tmu_eco,eco_cells_changed,208
tmu_eco,excepted_endpoints,8536
tmu_eco,exceptions,16
tmu_eco,hold_slack_ns,0.090859
tmu_eco,max_delays_ns,53.333
tmu_eco,period_ns,13.333
tmu_eco,power_mw,167.742
tmu_eco,setup_slack_ns,0.402407
tmu_eco,synth_cells,48104
tmu_eco,timed_endpoints,55913
tmu_eco,wire_length_um,3.88243e+06
tmu_fast,bench_cycles,47107
tmu_fast,bench_pairs_per_64_clocks,32
tmu_fast,bench_record_latency_clocks,57
tmu_fast,cell_area_um2,842980
tmu_fast,core_area_um2,4.21874e+06
tmu_fast,die_area_um2,4.26694e+06
tmu_fast,excepted_endpoints,8696
tmu_fast,exceptions,16
tmu_fast,hold_slack_ns,0.079085
tmu_fast,max_delays_ns,51.111
tmu_fast,period_ns,11.111
tmu_fast,power_mw,203.216
tmu_fast,setup_slack_ns,0.771845
tmu_fast,synth_cells,51385
tmu_fast,timed_endpoints,58012
tmu_fast,wire_length_um,3.78517e+06
tmu_metal,bench_cycles,46306
tmu_metal,bench_pairs_per_64_clocks,32
tmu_metal,bench_record_latency_clocks,55
tmu_metal,cell_area_um2,818925
tmu_metal,core_area_um2,4.21874e+06
tmu_metal,die_area_um2,4.26694e+06
tmu_metal,excepted_endpoints,8538
tmu_metal,exceptions,16
tmu_metal,hold_slack_ns,0.090852
tmu_metal,max_delays_ns,53.333
tmu_metal,period_ns,13.333
tmu_metal,power_mw,167.743
tmu_metal,setup_slack_ns,0.402407
tmu_metal,synth_cells,48582
tmu_metal,timed_endpoints,55917
tmu_metal,wire_length_um,3.88278e+06
