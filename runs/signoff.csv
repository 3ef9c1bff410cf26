name,figure,value
mvcc_engine,bench_commits_per_kcycle,135
mvcc_engine,bench_cycles,11317
mvcc_engine,bench_latency_max_cycles,16
mvcc_engine,bench_ops_per_kcycle,1553
mvcc_engine,cell_area_um2,7888.17
mvcc_engine,core_area_um2,263658
mvcc_engine,die_area_um2,265939
mvcc_engine,excepted_endpoints,24
mvcc_engine,exceptions,6
mvcc_engine,hold_slack_ns,0.010006
mvcc_engine,max_delays_ns,0.909
mvcc_engine,period_ns,0.909
mvcc_engine,power_mw,493.592
mvcc_engine,setup_slack_ns,-0.000799
mvcc_engine,synth_cells,23500
mvcc_engine,timed_endpoints,47010
mvcc_engine,wire_length_um,704214
mvcc_slice,bench_commits_per_kcycle,135
mvcc_slice,bench_cycles,11317
mvcc_slice,bench_latency_max_cycles,16
mvcc_slice,bench_ops_per_kcycle,1553
mvcc_slice,cell_area_um2,6504.65
mvcc_slice,core_area_um2,43648.5
mvcc_slice,die_area_um2,44610
mvcc_slice,excepted_endpoints,0
mvcc_slice,exceptions,2
mvcc_slice,hold_slack_ns,0.014169
mvcc_slice,period_ns,0.909
mvcc_slice,power_mw,114.919
mvcc_slice,setup_slack_ns,0.050061
mvcc_slice,synth_cells,23717
mvcc_slice,timed_endpoints,38896
mvcc_slice,wire_length_um,603822
