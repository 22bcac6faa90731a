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
mirandela_150,bench_aligned_rate_pct,97.28
mirandela_150,bench_aligned_stripe_rate_pct,97.85
mirandela_150,bench_cycles,74112
mirandela_150,bench_rotated_rate_pct,90.81
mirandela_150,bench_rotated_stripe_rate_pct,92.89
mirandela_150,bench_workload_from_ns,132067
mirandela_150,bench_workload_to_ns,253248
mirandela_150,cell_area_um2,876577
mirandela_150,core_area_um2,3.19363e+06
mirandela_150,die_area_um2,3.27315e+06
mirandela_150,excepted_endpoints,5538
mirandela_150,exceptions,12
mirandela_150,hold_slack_ns,0.075185
mirandela_150,max_delays_ns,69.999
mirandela_150,period_ns,6.666
mirandela_150,power_mw,84.9247
mirandela_150,setup_slack_ns,0.45975
mirandela_150,synth_cells,38238
mirandela_150,timed_endpoints,37809
mirandela_150,wire_length_um,2.78628e+06
mirandela_150_eco3,bench_aligned_rate_pct,97.28
mirandela_150_eco3,bench_aligned_stripe_rate_pct,97.85
mirandela_150_eco3,bench_cycles,74112
mirandela_150_eco3,bench_rotated_rate_pct,90.81
mirandela_150_eco3,bench_rotated_stripe_rate_pct,92.89
mirandela_150_eco3,bench_workload_from_ns,132067
mirandela_150_eco3,bench_workload_to_ns,253248
mirandela_150_eco3,cell_area_um2,876577
mirandela_150_eco3,core_area_um2,3.19363e+06
mirandela_150_eco3,die_area_um2,3.27315e+06
mirandela_150_eco3,eco_cells_changed,0
mirandela_150_eco3,excepted_endpoints,5538
mirandela_150_eco3,exceptions,12
mirandela_150_eco3,hold_slack_ns,0.075185
mirandela_150_eco3,max_delays_ns,69.999
mirandela_150_eco3,period_ns,6.666
mirandela_150_eco3,power_mw,84.9246
mirandela_150_eco3,setup_slack_ns,0.45975
mirandela_150_eco3,synth_cells,38208
mirandela_150_eco3,timed_endpoints,37809
mirandela_150_eco3,wire_length_um,2.78811e+06
mirandela_150_pp512,bench_aligned_rate_pct,97.28
mirandela_150_pp512,bench_aligned_stripe_rate_pct,97.84
mirandela_150_pp512,bench_cycles,74113
mirandela_150_pp512,bench_rotated_rate_pct,90.81
mirandela_150_pp512,bench_rotated_stripe_rate_pct,92.89
mirandela_150_pp512,bench_workload_from_ns,132073
mirandela_150_pp512,bench_workload_to_ns,253255
mirandela_150_pp512,cell_area_um2,866775
mirandela_150_pp512,core_area_um2,3.03313e+06
mirandela_150_pp512,die_area_um2,3.11064e+06
mirandela_150_pp512,excepted_endpoints,5806
mirandela_150_pp512,exceptions,14
mirandela_150_pp512,hold_slack_ns,0.068539
mirandela_150_pp512,max_delays_ns,69.999
mirandela_150_pp512,multicycles,3
mirandela_150_pp512,period_ns,6.666
mirandela_150_pp512,power_mw,72.8663
mirandela_150_pp512,setup_slack_ns,0.421317
mirandela_150_pp512,synth_cells,38169
mirandela_150_pp512,timed_endpoints,36947
mirandela_150_pp512,wire_length_um,2.65567e+06
mirandela_eco1,bench_aligned_rate_pct,97.28
mirandela_eco1,bench_aligned_stripe_rate_pct,97.85
mirandela_eco1,bench_cycles,74112
mirandela_eco1,bench_rotated_rate_pct,90.81
mirandela_eco1,bench_rotated_stripe_rate_pct,92.89
mirandela_eco1,bench_workload_from_ns,148947
mirandela_eco1,bench_workload_to_ns,285616
mirandela_eco1,cell_area_um2,904357
mirandela_eco1,core_area_um2,3.30788e+06
mirandela_eco1,die_area_um2,3.38879e+06
mirandela_eco1,eco_cells_changed,228
mirandela_eco1,eco_cells_removed,1
mirandela_eco1,excepted_endpoints,5488
mirandela_eco1,exceptions,12
mirandela_eco1,hold_slack_ns,0.074706
mirandela_eco1,max_delays_ns,70.425
mirandela_eco1,period_ns,7.518
mirandela_eco1,power_mw,100.312
mirandela_eco1,setup_slack_ns,0.086128
mirandela_eco1,synth_cells,45538
mirandela_eco1,timed_endpoints,37481
mirandela_eco1,wire_length_um,2.99352e+06
mirandela_eco2,bench_aligned_rate_pct,97.28
mirandela_eco2,bench_aligned_stripe_rate_pct,97.85
mirandela_eco2,bench_cycles,74112
mirandela_eco2,bench_rotated_rate_pct,90.81
mirandela_eco2,bench_rotated_stripe_rate_pct,92.89
mirandela_eco2,bench_workload_from_ns,148947
mirandela_eco2,bench_workload_to_ns,285616
mirandela_eco2,cell_area_um2,904923
mirandela_eco2,core_area_um2,3.30788e+06
mirandela_eco2,die_area_um2,3.38879e+06
mirandela_eco2,eco_cells_changed,118
mirandela_eco2,eco_cells_removed,56
mirandela_eco2,excepted_endpoints,5488
mirandela_eco2,exceptions,12
mirandela_eco2,hold_slack_ns,0.074706
mirandela_eco2,max_delays_ns,70.425
mirandela_eco2,period_ns,7.518
mirandela_eco2,power_mw,100.386
mirandela_eco2,setup_slack_ns,0.088017
mirandela_eco2,synth_cells,44780
mirandela_eco2,timed_endpoints,37481
mirandela_eco2,wire_length_um,3.03419e+06
