name,figure,value
mirandela,bench_aligned_rate_pct,98.16
mirandela,bench_cycles,15191
mirandela,bench_rotated_rate_pct,92.73
mirandela,bench_workload_from_ns,12277
mirandela,bench_workload_to_ns,111890
mirandela,cell_area_um2,905101
mirandela,core_area_um2,3.30646e+06
mirandela,die_area_um2,3.38734e+06
mirandela,excepted_endpoints,5480
mirandela,exceptions,12
mirandela,hold_slack_ns,0.075403
mirandela,max_delays_ns,70.425
mirandela,period_ns,7.518
mirandela,power_mw,95.472
mirandela,setup_slack_ns,0.965496
mirandela,synth_cells,44972
mirandela,timed_endpoints,37457
mirandela,wire_length_um,2.94973e+06
