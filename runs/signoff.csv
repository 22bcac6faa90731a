name,figure,value
mirandela,bench_aligned_rate_pct,97.28
mirandela,bench_aligned_stripe_rate_pct,97.85
mirandela,bench_cycles,74112
mirandela,bench_rotated_rate_pct,90.81
mirandela,bench_rotated_stripe_rate_pct,92.89
mirandela,bench_workload_from_ns,148947
mirandela,bench_workload_to_ns,285616
mirandela,cell_area_um2,902457
mirandela,core_area_um2,3.30788e+06
mirandela,die_area_um2,3.38879e+06
mirandela,excepted_endpoints,5488
mirandela,exceptions,12
mirandela,hold_slack_ns,0.074706
mirandela,max_delays_ns,70.425
mirandela,period_ns,7.518
mirandela,power_mw,100.158
mirandela,setup_slack_ns,0.743305
mirandela,synth_cells,45396
mirandela,timed_endpoints,37481
mirandela,wire_length_um,2.96866e+06
