name,figure,value
rebun_oct,bench_latency_cycles,19
rebun_oct,bench_rate_alternating_dilating_pct,58.91
rebun_oct,bench_rate_alternating_stride2_pct,82.44
rebun_oct,bench_rate_alternating_submanifold_pct,60.82
rebun_oct,bench_rate_dilating_pct,93.21
rebun_oct,bench_rate_pct,58.91
rebun_oct,bench_rate_planes_pct,98.83
rebun_oct,bench_rate_rows_pct,95.81
rebun_oct,bench_rate_sparse_dilating_pct,77.49
rebun_oct,bench_rate_sparse_stride2_pct,98.88
rebun_oct,bench_rate_sparse_submanifold_pct,98.89
rebun_oct,bench_rate_stride2_pct,73.7
rebun_oct,bench_rate_submanifold_pct,62.36
rebun_oct,bench_workload_end_ns,107173
rebun_oct,bench_workload_start_ns,60.6
rebun_oct,cell_area_um2,5766.81
rebun_oct,core_area_um2,23091.4
rebun_oct,die_area_um2,23786.8
rebun_oct,excepted_endpoints,164
rebun_oct,exceptions,38
rebun_oct,hold_slack_ns,0.002363
rebun_oct,max_delays_ns,5.938
rebun_oct,period_ns,0.938
rebun_oct,power_mw,69.1092
rebun_oct,setup_slack_ns,0.020428
rebun_oct,synth_cells,38249
rebun_oct,timed_endpoints,26750
rebun_oct,wire_length_um,347399
