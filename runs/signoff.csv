name,figure,value
mirandela,bench_aligned_rate_pct,97.15
mirandela,bench_aligned_stripe_rate_pct,97.74
mirandela,bench_cycles,74141
mirandela,bench_rotated_rate_pct,90.81
mirandela,bench_rotated_stripe_rate_pct,92.89
mirandela,bench_workload_from_ns,149165
mirandela,bench_workload_to_ns,285834
mirandela,cell_area_um2,913178
mirandela,core_area_um2,3.30788e+06
mirandela,die_area_um2,3.38879e+06
mirandela,excepted_endpoints,5530
mirandela,exceptions,14
mirandela,hold_slack_ns,0.074395
mirandela,max_delays_ns,70.425
mirandela,period_ns,7.518
mirandela,power_mw,101.556
mirandela,setup_slack_ns,0.769309
mirandela,synth_cells,45878
mirandela,timed_endpoints,37719
mirandela,wire_length_um,2.98572e+06
mirandela_150,bench_aligned_rate_pct,97.15
mirandela_150,bench_aligned_stripe_rate_pct,97.74
mirandela_150,bench_cycles,74141
mirandela_150,bench_rotated_rate_pct,90.81
mirandela_150,bench_rotated_stripe_rate_pct,92.89
mirandela_150,bench_workload_from_ns,132260
mirandela_150,bench_workload_to_ns,253441
mirandela_150,cell_area_um2,888116
mirandela_150,core_area_um2,3.19363e+06
mirandela_150,die_area_um2,3.27315e+06
mirandela_150,excepted_endpoints,5578
mirandela_150,exceptions,14
mirandela_150,hold_slack_ns,0.070898
mirandela_150,max_delays_ns,69.999
mirandela_150,period_ns,6.666
mirandela_150,power_mw,84.5199
mirandela_150,setup_slack_ns,0.406903
mirandela_150,synth_cells,39526
mirandela_150,timed_endpoints,38043
mirandela_150,wire_length_um,2.94568e+06
mirandela_150_eco3,bench_aligned_rate_pct,97.15
mirandela_150_eco3,bench_aligned_stripe_rate_pct,97.74
mirandela_150_eco3,bench_cycles,74141
mirandela_150_eco3,bench_rotated_rate_pct,90.81
mirandela_150_eco3,bench_rotated_stripe_rate_pct,92.89
mirandela_150_eco3,bench_workload_from_ns,132260
mirandela_150_eco3,bench_workload_to_ns,253441
mirandela_150_eco3,cell_area_um2,888116
mirandela_150_eco3,core_area_um2,3.19363e+06
mirandela_150_eco3,die_area_um2,3.27315e+06
mirandela_150_eco3,eco_cells_changed,0
mirandela_150_eco3,excepted_endpoints,5578
mirandela_150_eco3,exceptions,14
mirandela_150_eco3,hold_slack_ns,0.070899
mirandela_150_eco3,max_delays_ns,69.999
mirandela_150_eco3,period_ns,6.666
mirandela_150_eco3,power_mw,84.5205
mirandela_150_eco3,setup_slack_ns,0.406903
mirandela_150_eco3,synth_cells,39252
mirandela_150_eco3,timed_endpoints,38043
mirandela_150_eco3,wire_length_um,2.94937e+06
mirandela_150_pp512,bench_aligned_rate_pct,97.15
mirandela_150_pp512,bench_aligned_stripe_rate_pct,97.74
mirandela_150_pp512,bench_cycles,74142
mirandela_150_pp512,bench_rotated_rate_pct,90.81
mirandela_150_pp512,bench_rotated_stripe_rate_pct,92.89
mirandela_150_pp512,bench_workload_from_ns,132267
mirandela_150_pp512,bench_workload_to_ns,253448
mirandela_150_pp512,cell_area_um2,872438
mirandela_150_pp512,core_area_um2,3.03313e+06
mirandela_150_pp512,die_area_um2,3.11064e+06
mirandela_150_pp512,excepted_endpoints,5842
mirandela_150_pp512,exceptions,16
mirandela_150_pp512,hold_slack_ns,0.068075
mirandela_150_pp512,max_delays_ns,69.999
mirandela_150_pp512,multicycles,3
mirandela_150_pp512,period_ns,6.666
mirandela_150_pp512,power_mw,72.0349
mirandela_150_pp512,setup_slack_ns,0.374964
mirandela_150_pp512,synth_cells,39046
mirandela_150_pp512,timed_endpoints,37173
mirandela_150_pp512,wire_length_um,2.7028e+06
mirandela_eco1,bench_aligned_rate_pct,97.15
mirandela_eco1,bench_aligned_stripe_rate_pct,97.74
mirandela_eco1,bench_cycles,74141
mirandela_eco1,bench_rotated_rate_pct,90.81
mirandela_eco1,bench_rotated_stripe_rate_pct,92.89
mirandela_eco1,bench_workload_from_ns,149165
mirandela_eco1,bench_workload_to_ns,285834
mirandela_eco1,cell_area_um2,915060
mirandela_eco1,core_area_um2,3.30788e+06
mirandela_eco1,die_area_um2,3.38879e+06
mirandela_eco1,eco_cells_changed,196
mirandela_eco1,eco_cells_removed,4
mirandela_eco1,excepted_endpoints,5530
mirandela_eco1,exceptions,14
mirandela_eco1,hold_slack_ns,0.074395
mirandela_eco1,max_delays_ns,70.425
mirandela_eco1,period_ns,7.518
mirandela_eco1,power_mw,101.676
mirandela_eco1,setup_slack_ns,0.30177
mirandela_eco1,synth_cells,46412
mirandela_eco1,timed_endpoints,37719
mirandela_eco1,wire_length_um,3.00285e+06
mirandela_eco2,bench_aligned_rate_pct,97.15
mirandela_eco2,bench_aligned_stripe_rate_pct,97.74
mirandela_eco2,bench_cycles,74141
mirandela_eco2,bench_rotated_rate_pct,90.81
mirandela_eco2,bench_rotated_stripe_rate_pct,92.89
mirandela_eco2,bench_workload_from_ns,149165
mirandela_eco2,bench_workload_to_ns,285834
mirandela_eco2,cell_area_um2,915559
mirandela_eco2,core_area_um2,3.30788e+06
mirandela_eco2,die_area_um2,3.38879e+06
mirandela_eco2,eco_cells_changed,98
mirandela_eco2,eco_cells_removed,45
mirandela_eco2,excepted_endpoints,5530
mirandela_eco2,exceptions,14
mirandela_eco2,hold_slack_ns,0.073863
mirandela_eco2,max_delays_ns,70.425
mirandela_eco2,period_ns,7.518
mirandela_eco2,power_mw,101.744
mirandela_eco2,setup_slack_ns,0.265929
mirandela_eco2,synth_cells,46191
mirandela_eco2,timed_endpoints,37719
mirandela_eco2,wire_length_um,3.03704e+06
