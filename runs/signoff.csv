name,figure,value
nlm_slice,bench_cycles,47737
nlm_slice,bench_latency_cycles,27
nlm_slice,bench_mpixel_per_s,120.005
nlm_slice,bench_workload_end_ns,397792
nlm_slice,bench_workload_start_ns,43993.3
nlm_slice,cell_area_um2,408982
nlm_slice,core_area_um2,691413
nlm_slice,die_area_um2,711611
nlm_slice,excepted_endpoints,1860
nlm_slice,exceptions,9
nlm_slice,hold_slack_ns,0.05245
nlm_slice,max_delays_ns,14.5
nlm_slice,period_ns,8.333
nlm_slice,power_mw,17.0562
nlm_slice,setup_slack_ns,0.231994
nlm_slice,synth_cells,24625
nlm_slice,timed_endpoints,18092
nlm_slice,wire_length_um,967928
nlm_top,bench_cycles,47737
nlm_top,bench_latency_cycles,27
nlm_top,bench_mpixel_per_s,120.005
nlm_top,bench_workload_end_ns,397792
nlm_top,bench_workload_start_ns,43993.3
nlm_top,cell_area_um2,219693
nlm_top,core_area_um2,4.88427e+06
nlm_top,die_area_um2,4.94491e+06
nlm_top,excepted_endpoints,730
nlm_top,exceptions,15
nlm_top,hold_slack_ns,0.009703
nlm_top,max_delays_ns,8
nlm_top,period_ns,8.333
nlm_top,power_mw,94.0306
nlm_top,setup_slack_ns,0.03911
nlm_top,synth_cells,7389
nlm_top,timed_endpoints,9568
nlm_top,wire_length_um,1.24888e+06
nlm_top_load_reset,bench_cycles,47737
nlm_top_load_reset,bench_latency_cycles,27
nlm_top_load_reset,bench_mpixel_per_s,120.005
nlm_top_load_reset,bench_workload_end_ns,397792
nlm_top_load_reset,bench_workload_start_ns,43993.3
nlm_top_load_reset,cell_area_um2,219693
nlm_top_load_reset,core_area_um2,4.88427e+06
nlm_top_load_reset,die_area_um2,4.94491e+06
nlm_top_load_reset,excepted_endpoints,728
nlm_top_load_reset,exceptions,15
nlm_top_load_reset,hold_slack_ns,0.009712
nlm_top_load_reset,max_delays_ns,8
nlm_top_load_reset,period_ns,8.333
nlm_top_load_reset,power_mw,94.0392
nlm_top_load_reset,setup_slack_ns,0.252978
nlm_top_load_reset,synth_cells,7368
nlm_top_load_reset,timed_endpoints,9573
nlm_top_load_reset,wire_length_um,1.25211e+06
nlm_top_long_flag,bench_cycles,47737
nlm_top_long_flag,bench_latency_cycles,27
nlm_top_long_flag,bench_mpixel_per_s,120.005
nlm_top_long_flag,bench_workload_end_ns,397792
nlm_top_long_flag,bench_workload_start_ns,43993.3
nlm_top_long_flag,cell_area_um2,219693
nlm_top_long_flag,core_area_um2,4.88427e+06
nlm_top_long_flag,die_area_um2,4.94491e+06
nlm_top_long_flag,excepted_endpoints,730
nlm_top_long_flag,exceptions,15
nlm_top_long_flag,hold_slack_ns,0.009712
nlm_top_long_flag,max_delays_ns,8
nlm_top_long_flag,period_ns,8.333
nlm_top_long_flag,power_mw,94.0387
nlm_top_long_flag,setup_slack_ns,0.262709
nlm_top_long_flag,synth_cells,7413
nlm_top_long_flag,timed_endpoints,9568
nlm_top_long_flag,wire_length_um,1.25102e+06
