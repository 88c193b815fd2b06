name,figure,value
urpf_lookup,bench_cycles,9291
urpf_lookup,bench_lookups_per_cycle,4
urpf_lookup,bench_max_latency_cycles,15
urpf_lookup,bench_workload_end_ns,7252
urpf_lookup,bench_workload_start_ns,2891
urpf_lookup,cell_area_um2,1433.72
urpf_lookup,core_area_um2,19491.9
urpf_lookup,die_area_um2,20148
urpf_lookup,excepted_endpoints,0
urpf_lookup,exceptions,2
urpf_lookup,hold_slack_ns,0.000461
urpf_lookup,period_ns,1
urpf_lookup,power_mw,51.8182
urpf_lookup,setup_slack_ns,0.035041
urpf_lookup,synth_cells,7773
urpf_lookup,timed_endpoints,10808
urpf_lookup,wire_length_um,108312
urpf_top,bench_cycles,9291
urpf_top,bench_lookups_per_cycle,4
urpf_top,bench_max_latency_cycles,15
urpf_top,bench_workload_end_ns,7252
urpf_top,bench_workload_start_ns,2891
urpf_top,cell_area_um2,3891.26
urpf_top,core_area_um2,104928
urpf_top,die_area_um2,106552
urpf_top,excepted_endpoints,672
urpf_top,exceptions,10
urpf_top,hold_slack_ns,0.007858
urpf_top,max_delays_ns,1
urpf_top,period_ns,1
urpf_top,power_mw,254.288
urpf_top,setup_slack_ns,0.010448
urpf_top,synth_cells,22026
urpf_top,timed_endpoints,19332
urpf_top,wire_length_um,282564
