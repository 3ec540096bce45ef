name,figure,value
rebun_oct,bench_latency_cycles,19
rebun_oct,bench_rate_alternating_dilating_pct,95.63
rebun_oct,bench_rate_alternating_medium_dilating_pct,101.09
rebun_oct,bench_rate_alternating_medium_stride2_pct,99.79
rebun_oct,bench_rate_alternating_medium_submanifold_pct,95.93
rebun_oct,bench_rate_alternating_stride2_pct,97.92
rebun_oct,bench_rate_alternating_submanifold_pct,94.15
rebun_oct,bench_rate_bound_alternating_dilating_pct,85.63
rebun_oct,bench_rate_bound_alternating_medium_dilating_pct,93.15
rebun_oct,bench_rate_bound_alternating_medium_stride2_pct,99.15
rebun_oct,bench_rate_bound_alternating_medium_submanifold_pct,88.68
rebun_oct,bench_rate_bound_alternating_stride2_pct,96.76
rebun_oct,bench_rate_bound_alternating_submanifold_pct,91.27
rebun_oct,bench_rate_bound_dilating_pct,93.21
rebun_oct,bench_rate_bound_pct,71.93
rebun_oct,bench_rate_bound_planes_pct,99.05
rebun_oct,bench_rate_bound_rows_pct,95.81
rebun_oct,bench_rate_bound_slots_w2_dilating_pct,71.93
rebun_oct,bench_rate_bound_slots_w2_stride2_pct,93.32
rebun_oct,bench_rate_bound_slots_w2_submanifold_pct,76.72
rebun_oct,bench_rate_bound_slots_w3_dilating_pct,94.59
rebun_oct,bench_rate_bound_slots_w3_stride2_pct,99.2
rebun_oct,bench_rate_bound_slots_w3_submanifold_pct,95.84
rebun_oct,bench_rate_bound_slots_w5_dilating_pct,94.19
rebun_oct,bench_rate_bound_slots_w5_stride2_pct,98.76
rebun_oct,bench_rate_bound_slots_w5_submanifold_pct,95.44
rebun_oct,bench_rate_bound_sparse_dilating_pct,77.49
rebun_oct,bench_rate_bound_sparse_stride2_pct,98.56
rebun_oct,bench_rate_bound_sparse_submanifold_pct,98.57
rebun_oct,bench_rate_bound_stride2_pct,86.31
rebun_oct,bench_rate_bound_submanifold_pct,73.22
rebun_oct,bench_rate_dilating_pct,101.6
rebun_oct,bench_rate_pct,76.34
rebun_oct,bench_rate_planes_pct,99.73
rebun_oct,bench_rate_rows_pct,99.8
rebun_oct,bench_rate_slots_w2_dilating_pct,76.34
rebun_oct,bench_rate_slots_w2_stride2_pct,94.43
rebun_oct,bench_rate_slots_w2_submanifold_pct,80.26
rebun_oct,bench_rate_slots_w3_dilating_pct,99.79
rebun_oct,bench_rate_slots_w3_stride2_pct,99.78
rebun_oct,bench_rate_slots_w3_submanifold_pct,99.79
rebun_oct,bench_rate_slots_w5_dilating_pct,99.46
rebun_oct,bench_rate_slots_w5_stride2_pct,99.44
rebun_oct,bench_rate_slots_w5_submanifold_pct,99.46
rebun_oct,bench_rate_sparse_dilating_pct,105.81
rebun_oct,bench_rate_sparse_stride2_pct,99.37
rebun_oct,bench_rate_sparse_submanifold_pct,98.59
rebun_oct,bench_rate_stride2_pct,92.09
rebun_oct,bench_rate_submanifold_pct,101.09
rebun_oct,bench_workload_end_ns,184603
rebun_oct,bench_workload_start_ns,60.6
rebun_oct,cell_area_um2,6629.99
rebun_oct,core_area_um2,22366.9
rebun_oct,die_area_um2,23058
rebun_oct,excepted_endpoints,164
rebun_oct,exceptions,38
rebun_oct,hold_slack_ns,0.005396
rebun_oct,max_delays_ns,5.938
rebun_oct,period_ns,0.938
rebun_oct,power_mw,68.8595
rebun_oct,setup_slack_ns,0.027485
rebun_oct,synth_cells,42179
rebun_oct,timed_endpoints,25886
rebun_oct,wire_length_um,431149
