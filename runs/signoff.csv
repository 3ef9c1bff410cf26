name,figure,value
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
