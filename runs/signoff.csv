name,figure,value
mvcc_engine,bench_commits_per_kcycle,135
mvcc_engine,bench_cycles,11317
mvcc_engine,bench_latency_max_cycles,16
mvcc_engine,bench_ops_per_kcycle,1553
mvcc_engine,cell_area_um2,6737.71
mvcc_engine,core_area_um2,256574
mvcc_engine,die_area_um2,258824
mvcc_engine,excepted_endpoints,24
mvcc_engine,exceptions,6
mvcc_engine,hold_slack_ns,0.009113
mvcc_engine,max_delays_ns,0.909
mvcc_engine,period_ns,0.909
mvcc_engine,power_mw,492.826
mvcc_engine,setup_slack_ns,0.034475
mvcc_engine,synth_cells,23623
mvcc_engine,timed_endpoints,47350
mvcc_engine,wire_length_um,679893
mvcc_engine_final,bench_commits_per_kcycle,166
mvcc_engine_final,bench_cycles,41296
mvcc_engine_final,bench_full_per_kwrite,52
mvcc_engine_final,bench_latency_max_cycles,16
mvcc_engine_final,bench_ops_per_kcycle,1545
mvcc_engine_final,cell_area_um2,6747.19
mvcc_engine_final,core_area_um2,256574
mvcc_engine_final,die_area_um2,258824
mvcc_engine_final,excepted_endpoints,24
mvcc_engine_final,exceptions,6
mvcc_engine_final,hold_slack_ns,0.009246
mvcc_engine_final,max_delays_ns,0.909
mvcc_engine_final,period_ns,0.909
mvcc_engine_final,power_mw,474.47
mvcc_engine_final,setup_slack_ns,0.052269
mvcc_engine_final,synth_cells,23773
mvcc_engine_final,timed_endpoints,47350
mvcc_engine_final,wire_length_um,682647
mvcc_slice,bench_commits_per_kcycle,135
mvcc_slice,bench_cycles,11317
mvcc_slice,bench_latency_max_cycles,16
mvcc_slice,bench_ops_per_kcycle,1553
mvcc_slice,cell_area_um2,5855.11
mvcc_slice,core_area_um2,42240.2
mvcc_slice,die_area_um2,43186.7
mvcc_slice,excepted_endpoints,0
mvcc_slice,exceptions,2
mvcc_slice,hold_slack_ns,0.008898
mvcc_slice,period_ns,0.909
mvcc_slice,power_mw,114.662
mvcc_slice,setup_slack_ns,0.061851
mvcc_slice,synth_cells,23717
mvcc_slice,timed_endpoints,38896
mvcc_slice,wire_length_um,590184
mvcc_slice_final,bench_commits_per_kcycle,166
mvcc_slice_final,bench_cycles,41296
mvcc_slice_final,bench_full_per_kwrite,52
mvcc_slice_final,bench_latency_max_cycles,16
mvcc_slice_final,bench_ops_per_kcycle,1545
mvcc_slice_final,cell_area_um2,6525.56
mvcc_slice_final,core_area_um2,42240.2
mvcc_slice_final,die_area_um2,43186.7
mvcc_slice_final,excepted_endpoints,0
mvcc_slice_final,exceptions,2
mvcc_slice_final,hold_slack_ns,0.004344
mvcc_slice_final,period_ns,0.909
mvcc_slice_final,power_mw,111.801
mvcc_slice_final,setup_slack_ns,0.007149
mvcc_slice_final,synth_cells,25108
mvcc_slice_final,timed_endpoints,39832
mvcc_slice_final,wire_length_um,792168
