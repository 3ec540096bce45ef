name,figure,value
rebun_oct,bench_latency_cycles,19
rebun_oct,bench_rate_alternating_dilating_pct,103.09
rebun_oct,bench_rate_alternating_stride2_pct,99.69
rebun_oct,bench_rate_alternating_submanifold_pct,103.5
rebun_oct,bench_rate_dilating_pct,101.91
rebun_oct,bench_rate_pct,99.69
rebun_oct,bench_rate_planes_pct,100.76
rebun_oct,bench_rate_rows_pct,99.71
rebun_oct,bench_rate_stride2_pct,100.6
rebun_oct,bench_rate_submanifold_pct,102.04
rebun_oct,bench_workload_end_ns,38030.8
rebun_oct,bench_workload_start_ns,96.2
rebun_oct,cell_area_um2,6631.65
rebun_oct,core_area_um2,23091.4
rebun_oct,die_area_um2,23786.8
rebun_oct,excepted_endpoints,164
rebun_oct,exceptions,38
rebun_oct,hold_slack_ns,-0.00401
rebun_oct,max_delays_ns,5.938
rebun_oct,period_ns,0.938
rebun_oct,power_mw,64.0229
rebun_oct,setup_slack_ns,0.029089
rebun_oct,synth_cells,45730
rebun_oct,timed_endpoints,26778
rebun_oct,wire_length_um,492345
