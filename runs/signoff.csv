name,figure,value
tmu,bench_cycles,46534
tmu,bench_pairs_per_64_clocks,32
tmu,bench_record_latency_clocks,55
tmu,cell_area_um2,800299
tmu,core_area_um2,4.21874e+06
tmu,die_area_um2,4.26694e+06
tmu,excepted_endpoints,8294
tmu,exceptions,16
tmu,hold_slack_ns,0.087065
tmu,max_delays_ns,53.333
tmu,period_ns,13.333
tmu,power_mw,161.189
tmu,setup_slack_ns,0.285247
tmu,synth_cells,48092
tmu,timed_endpoints,54957
tmu,wire_length_um,3.73663e+06
tmu_eco,bench_cycles,46534
tmu_eco,bench_pairs_per_64_clocks,32
tmu_eco,bench_record_latency_clocks,55
tmu_eco,cell_area_um2,802452
tmu_eco,core_area_um2,4.21874e+06
tmu_eco,die_area_um2,4.26694e+06
tmu_eco,eco_cells_changed,221
tmu_eco,excepted_endpoints,8294
tmu_eco,exceptions,16
tmu_eco,hold_slack_ns,0.087075
tmu_eco,max_delays_ns,53.333
tmu_eco,period_ns,13.333
tmu_eco,power_mw,161.464
tmu_eco,setup_slack_ns,0.250534
tmu_eco,synth_cells,47996
tmu_eco,timed_endpoints,55053
tmu_eco,wire_length_um,3.7639e+06
