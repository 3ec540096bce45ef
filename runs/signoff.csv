name,figure,value
rebun_oct,bench_latency_cycles,19
rebun_oct,bench_rate_alternating_dilating_pct,100.02
rebun_oct,bench_rate_alternating_medium_dilating_pct,101.09
rebun_oct,bench_rate_alternating_medium_stride2_pct,99.82
rebun_oct,bench_rate_alternating_medium_submanifold_pct,100.2
rebun_oct,bench_rate_alternating_stride2_pct,99.84
rebun_oct,bench_rate_alternating_submanifold_pct,100.73
rebun_oct,bench_rate_bound_alternating_dilating_pct,89.56
rebun_oct,bench_rate_bound_alternating_medium_dilating_pct,93.15
rebun_oct,bench_rate_bound_alternating_medium_stride2_pct,99.18
rebun_oct,bench_rate_bound_alternating_medium_submanifold_pct,92.62
rebun_oct,bench_rate_bound_alternating_stride2_pct,98.67
rebun_oct,bench_rate_bound_alternating_submanifold_pct,97.64
rebun_oct,bench_rate_bound_dilating_pct,93.21
rebun_oct,bench_rate_bound_pct,75.68
rebun_oct,bench_rate_bound_planes_pct,99.05
rebun_oct,bench_rate_bound_rows_pct,95.81
rebun_oct,bench_rate_bound_slots_w2_dilating_pct,94.03
rebun_oct,bench_rate_bound_slots_w2_stride2_pct,98.61
rebun_oct,bench_rate_bound_slots_w2_submanifold_pct,95.38
rebun_oct,bench_rate_bound_slots_w3_dilating_pct,94.59
rebun_oct,bench_rate_bound_slots_w3_stride2_pct,99.2
rebun_oct,bench_rate_bound_slots_w3_submanifold_pct,95.84
rebun_oct,bench_rate_bound_slots_w5_dilating_pct,94.51
rebun_oct,bench_rate_bound_slots_w5_stride2_pct,99.12
rebun_oct,bench_rate_bound_slots_w5_submanifold_pct,95.77
rebun_oct,bench_rate_bound_sparse_dilating_pct,77.72
rebun_oct,bench_rate_bound_sparse_stride2_pct,99.57
rebun_oct,bench_rate_bound_sparse_submanifold_pct,99.58
rebun_oct,bench_rate_bound_stride2_pct,93.95
rebun_oct,bench_rate_bound_submanifold_pct,75.68
rebun_oct,bench_rate_dilating_pct,101.6
rebun_oct,bench_rate_pct,99.6
rebun_oct,bench_rate_planes_pct,99.73
rebun_oct,bench_rate_rows_pct,99.8
rebun_oct,bench_rate_slots_w2_dilating_pct,99.8
rebun_oct,bench_rate_slots_w2_stride2_pct,99.78
rebun_oct,bench_rate_slots_w2_submanifold_pct,99.79
rebun_oct,bench_rate_slots_w3_dilating_pct,99.79
rebun_oct,bench_rate_slots_w3_stride2_pct,99.78
rebun_oct,bench_rate_slots_w3_submanifold_pct,99.79
rebun_oct,bench_rate_slots_w5_dilating_pct,99.8
rebun_oct,bench_rate_slots_w5_stride2_pct,99.79
rebun_oct,bench_rate_slots_w5_submanifold_pct,99.8
rebun_oct,bench_rate_sparse_dilating_pct,106.13
rebun_oct,bench_rate_sparse_stride2_pct,100.39
rebun_oct,bench_rate_sparse_submanifold_pct,99.6
rebun_oct,bench_rate_stride2_pct,100.24
rebun_oct,bench_rate_submanifold_pct,104.49
rebun_oct,bench_workload_end_ns,177968
rebun_oct,bench_workload_start_ns,62.5
rebun_oct,cell_area_um2,7021.71
rebun_oct,core_area_um2,23017.7
rebun_oct,die_area_um2,23705.3
rebun_oct,excepted_endpoints,184
rebun_oct,exceptions,50
rebun_oct,hold_slack_ns,0.006695
rebun_oct,max_delays_ns,5.938
rebun_oct,period_ns,0.938
rebun_oct,power_mw,69.3415
rebun_oct,setup_slack_ns,0.029085
rebun_oct,synth_cells,44413
rebun_oct,timed_endpoints,27688
rebun_oct,wire_length_um,434886
rebun_oct_eco1,bench_latency_cycles,19
rebun_oct_eco1,bench_rate_alternating_dilating_pct,100.02
rebun_oct_eco1,bench_rate_alternating_medium_dilating_pct,101.09
rebun_oct_eco1,bench_rate_alternating_medium_stride2_pct,99.82
rebun_oct_eco1,bench_rate_alternating_medium_submanifold_pct,100.2
rebun_oct_eco1,bench_rate_alternating_stride2_pct,99.84
rebun_oct_eco1,bench_rate_alternating_submanifold_pct,100.73
rebun_oct_eco1,bench_rate_bound_alternating_dilating_pct,89.56
rebun_oct_eco1,bench_rate_bound_alternating_medium_dilating_pct,93.15
rebun_oct_eco1,bench_rate_bound_alternating_medium_stride2_pct,99.18
rebun_oct_eco1,bench_rate_bound_alternating_medium_submanifold_pct,92.62
rebun_oct_eco1,bench_rate_bound_alternating_stride2_pct,98.67
rebun_oct_eco1,bench_rate_bound_alternating_submanifold_pct,97.64
rebun_oct_eco1,bench_rate_bound_dilating_pct,93.21
rebun_oct_eco1,bench_rate_bound_pct,75.68
rebun_oct_eco1,bench_rate_bound_planes_pct,99.05
rebun_oct_eco1,bench_rate_bound_rows_pct,95.81
rebun_oct_eco1,bench_rate_bound_slots_w2_dilating_pct,94.03
rebun_oct_eco1,bench_rate_bound_slots_w2_stride2_pct,98.61
rebun_oct_eco1,bench_rate_bound_slots_w2_submanifold_pct,95.38
rebun_oct_eco1,bench_rate_bound_slots_w3_dilating_pct,94.59
rebun_oct_eco1,bench_rate_bound_slots_w3_stride2_pct,99.2
rebun_oct_eco1,bench_rate_bound_slots_w3_submanifold_pct,95.84
rebun_oct_eco1,bench_rate_bound_slots_w5_dilating_pct,94.51
rebun_oct_eco1,bench_rate_bound_slots_w5_stride2_pct,99.12
rebun_oct_eco1,bench_rate_bound_slots_w5_submanifold_pct,95.77
rebun_oct_eco1,bench_rate_bound_sparse_dilating_pct,77.72
rebun_oct_eco1,bench_rate_bound_sparse_stride2_pct,99.57
rebun_oct_eco1,bench_rate_bound_sparse_submanifold_pct,99.58
rebun_oct_eco1,bench_rate_bound_stride2_pct,93.95
rebun_oct_eco1,bench_rate_bound_submanifold_pct,75.68
rebun_oct_eco1,bench_rate_dilating_pct,101.6
rebun_oct_eco1,bench_rate_pct,99.6
rebun_oct_eco1,bench_rate_planes_pct,99.73
rebun_oct_eco1,bench_rate_rows_pct,99.8
rebun_oct_eco1,bench_rate_slots_w2_dilating_pct,99.8
rebun_oct_eco1,bench_rate_slots_w2_stride2_pct,99.78
rebun_oct_eco1,bench_rate_slots_w2_submanifold_pct,99.79
rebun_oct_eco1,bench_rate_slots_w3_dilating_pct,99.79
rebun_oct_eco1,bench_rate_slots_w3_stride2_pct,99.78
rebun_oct_eco1,bench_rate_slots_w3_submanifold_pct,99.79
rebun_oct_eco1,bench_rate_slots_w5_dilating_pct,99.8
rebun_oct_eco1,bench_rate_slots_w5_stride2_pct,99.79
rebun_oct_eco1,bench_rate_slots_w5_submanifold_pct,99.8
rebun_oct_eco1,bench_rate_sparse_dilating_pct,106.13
rebun_oct_eco1,bench_rate_sparse_stride2_pct,100.39
rebun_oct_eco1,bench_rate_sparse_submanifold_pct,99.6
rebun_oct_eco1,bench_rate_stride2_pct,100.24
rebun_oct_eco1,bench_rate_submanifold_pct,104.49
rebun_oct_eco1,bench_workload_end_ns,177958
rebun_oct_eco1,bench_workload_start_ns,60.6
rebun_oct_eco1,cell_area_um2,7127.55
rebun_oct_eco1,core_area_um2,23017.7
rebun_oct_eco1,die_area_um2,23705.3
rebun_oct_eco1,excepted_endpoints,164
rebun_oct_eco1,exceptions,38
rebun_oct_eco1,hold_slack_ns,0.005349
rebun_oct_eco1,max_delays_ns,5.938
rebun_oct_eco1,period_ns,0.938
rebun_oct_eco1,power_mw,70.1165
rebun_oct_eco1,setup_slack_ns,0.020599
rebun_oct_eco1,synth_cells,44507
rebun_oct_eco1,timed_endpoints,27720
rebun_oct_eco1,wire_length_um,438815
