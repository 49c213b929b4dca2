name,figure,value
saida_mbt,bench_cycles,12000
saida_mbt,bench_random_drop_pct,0.629
saida_mbt,bench_record_latency_cycles,16
saida_mbt,bench_samples_per_cycle,32
saida_mbt,bench_storm_end_ns,11885.8
saida_mbt,bench_storm_start_ns,976
saida_mbt,bench_worst_bank_drop_pct,74.95
saida_mbt,cell_area_um2,6484.69
saida_mbt,core_area_um2,154851
saida_mbt,die_area_um2,157558
saida_mbt,excepted_endpoints,24
saida_mbt,exceptions,8
saida_mbt,hold_slack_ns,0.002847
saida_mbt,max_delays_ns,5.909
saida_mbt,period_ns,0.909
saida_mbt,power_mw,236.238
saida_mbt,setup_slack_ns,0.020988
saida_mbt,synth_cells,31170
saida_mbt,timed_endpoints,39094
saida_mbt,wire_length_um,603284
saida_slice,bench_cycles,12000
saida_slice,bench_random_drop_pct,0.629
saida_slice,bench_record_latency_cycles,16
saida_slice,bench_samples_per_cycle,32
saida_slice,bench_storm_end_ns,11885.8
saida_slice,bench_storm_start_ns,976
saida_slice,bench_worst_bank_drop_pct,74.95
saida_slice,cell_area_um2,5129.59
saida_slice,core_area_um2,14241.7
saida_slice,die_area_um2,14500.7
saida_slice,excepted_endpoints,0
saida_slice,exceptions,4
saida_slice,hold_slack_ns,0.005477
saida_slice,period_ns,0.909
saida_slice,power_mw,27.9423
saida_slice,setup_slack_ns,0.013846
saida_slice,synth_cells,33397
saida_slice,timed_endpoints,24918
saida_slice,wire_length_um,279037
