name,figure,value
dof,bench_cycles,253591
dof,bench_idle_end_ns,63174.8
dof,bench_idle_start_ns,8605.7
dof,bench_pace4k_busy_pct,11.3
dof,bench_pace4k_end_ns,188373
dof,bench_pace4k_pixels_per_kcycle,2633
dof,bench_pace4k_start_ns,715.4
dof,bench_pixels_per_kcycle,3876
dof,bench_workload_busy_pct,90.5
dof,bench_workload_end_ns,510140
dof,bench_workload_start_ns,714.7
dof,cell_area_um2,8887.87
dof,core_area_um2,53785.7
dof,die_area_um2,55863.8
dof,excepted_endpoints,916
dof,exceptions,10
dof,hold_slack_ns,0.004357
dof,max_delays_ns,0.909
dof,period_ns,0.909
dof,power_mw,118.221
dof,setup_slack_ns,0.034445
dof,synth_cells,37930
dof,timed_endpoints,68211
dof,wire_length_um,455255
dof_1g2,bench_cycles,253585
dof_1g2,bench_idle_end_ns,58024.5
dof_1g2,bench_idle_start_ns,8017.8
dof_1g2,bench_pace4k_busy_pct,11.3
dof_1g2,bench_pace4k_end_ns,172808
dof_1g2,bench_pace4k_pixels_per_kcycle,2631
dof_1g2,bench_pace4k_start_ns,715
dof_1g2,bench_pixels_per_kcycle,3876
dof_1g2,bench_workload_busy_pct,90.5
dof_1g2,bench_workload_end_ns,467538
dof_1g2,bench_workload_start_ns,715.6
dof_1g2,cell_area_um2,8897.42
dof_1g2,core_area_um2,53785.7
dof_1g2,die_area_um2,55863.8
dof_1g2,excepted_endpoints,916
dof_1g2,exceptions,10
dof_1g2,hold_slack_ns,0.002104
dof_1g2,max_delays_ns,0.833
dof_1g2,period_ns,0.833
dof_1g2,power_mw,129.35
dof_1g2,setup_slack_ns,0.034887
dof_1g2,synth_cells,38049
dof_1g2,timed_endpoints,68211
dof_1g2,wire_length_um,459583
dof_1g2_mono,bench_cycles,253585
dof_1g2_mono,bench_idle_end_ns,58024.5
dof_1g2_mono,bench_idle_start_ns,8017.8
dof_1g2_mono,bench_pace4k_busy_pct,11.3
dof_1g2_mono,bench_pace4k_end_ns,172808
dof_1g2_mono,bench_pace4k_pixels_per_kcycle,2631
dof_1g2_mono,bench_pace4k_start_ns,715
dof_1g2_mono,bench_pixels_per_kcycle,3876
dof_1g2_mono,bench_workload_busy_pct,90.5
dof_1g2_mono,bench_workload_end_ns,467538
dof_1g2_mono,bench_workload_start_ns,715.6
dof_1g2_mono,cell_area_um2,8897.42
dof_1g2_mono,core_area_um2,53785.7
dof_1g2_mono,die_area_um2,55863.8
dof_1g2_mono,excepted_endpoints,919
dof_1g2_mono,exceptions,11
dof_1g2_mono,hold_slack_ns,0.004119
dof_1g2_mono,max_delays_ns,0.833
dof_1g2_mono,period_ns,0.833
dof_1g2_mono,power_mw,129.47
dof_1g2_mono,setup_slack_ns,0.029646
dof_1g2_mono,synth_cells,37996
dof_1g2_mono,timed_endpoints,68221
dof_1g2_mono,wire_length_um,465186
dof_mono,bench_cycles,253591
dof_mono,bench_idle_end_ns,63174.8
dof_mono,bench_idle_start_ns,8605.7
dof_mono,bench_pace4k_busy_pct,11.3
dof_mono,bench_pace4k_end_ns,188373
dof_mono,bench_pace4k_pixels_per_kcycle,2633
dof_mono,bench_pace4k_start_ns,715.4
dof_mono,bench_pixels_per_kcycle,3876
dof_mono,bench_workload_busy_pct,90.5
dof_mono,bench_workload_end_ns,510140
dof_mono,bench_workload_start_ns,714.7
dof_mono,cell_area_um2,8887.87
dof_mono,core_area_um2,53785.7
dof_mono,die_area_um2,55863.8
dof_mono,excepted_endpoints,919
dof_mono,exceptions,11
dof_mono,hold_slack_ns,0.004357
dof_mono,max_delays_ns,0.909
dof_mono,period_ns,0.909
dof_mono,power_mw,118.37
dof_mono,setup_slack_ns,0.030277
dof_mono,synth_cells,38196
dof_mono,timed_endpoints,68221
dof_mono,wire_length_um,461902
dof_west,bench_cycles,253591
dof_west,bench_idle_end_ns,63174.8
dof_west,bench_idle_start_ns,8605.7
dof_west,bench_pace4k_busy_pct,11.3
dof_west,bench_pace4k_end_ns,188373
dof_west,bench_pace4k_pixels_per_kcycle,2633
dof_west,bench_pace4k_start_ns,715.4
dof_west,bench_pixels_per_kcycle,3876
dof_west,bench_workload_busy_pct,90.5
dof_west,bench_workload_end_ns,510140
dof_west,bench_workload_start_ns,714.7
dof_west,cell_area_um2,8888.77
dof_west,core_area_um2,53756
dof_west,die_area_um2,55833.4
dof_west,excepted_endpoints,916
dof_west,exceptions,10
dof_west,hold_slack_ns,0.001865
dof_west,max_delays_ns,0.909
dof_west,period_ns,0.909
dof_west,power_mw,118.155
dof_west,setup_slack_ns,0.027535
dof_west,synth_cells,37930
dof_west,timed_endpoints,68209
dof_west,wire_length_um,454467
dof_west_mono,bench_cycles,253591
dof_west_mono,bench_idle_end_ns,63174.8
dof_west_mono,bench_idle_start_ns,8605.7
dof_west_mono,bench_pace4k_busy_pct,11.3
dof_west_mono,bench_pace4k_end_ns,188373
dof_west_mono,bench_pace4k_pixels_per_kcycle,2633
dof_west_mono,bench_pace4k_start_ns,715.4
dof_west_mono,bench_pixels_per_kcycle,3876
dof_west_mono,bench_workload_busy_pct,90.5
dof_west_mono,bench_workload_end_ns,510140
dof_west_mono,bench_workload_start_ns,714.7
dof_west_mono,cell_area_um2,8888.77
dof_west_mono,core_area_um2,53756
dof_west_mono,die_area_um2,55833.4
dof_west_mono,excepted_endpoints,919
dof_west_mono,exceptions,11
dof_west_mono,hold_slack_ns,0.002884
dof_west_mono,max_delays_ns,0.909
dof_west_mono,period_ns,0.909
dof_west_mono,power_mw,118.26
dof_west_mono,setup_slack_ns,0.028095
dof_west_mono,synth_cells,38196
dof_west_mono,timed_endpoints,68219
dof_west_mono,wire_length_um,459789
