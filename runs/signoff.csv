name,figure,value
trento_cse,bench_core_reset_first_okay_fab_cycles,6
trento_cse,bench_cycles,24441
trento_cse,bench_engines,4
trento_cse,bench_init_cycles,2053
trento_cse,bench_ipv4_cycles_per_segment,5.5021
trento_cse,bench_ipv6_cycles_per_segment,8.5095
trento_cse,bench_peak_end_ns,21368.3
trento_cse,bench_peak_start_ns,13694.5
trento_cse,bench_syn_latency_cycles,31
trento_cse,cell_area_um2,9916.43
trento_cse,core_area_um2,45791.5
trento_cse,die_area_um2,46258.9
trento_cse,die_aspect_ratio,1.29871
trento_cse,excepted_endpoints,316
trento_cse,exceptions,14
trento_cse,hold_slack_ns,0.004456
trento_cse,ipv4_cycles_per_segment_at_six_engines,3.66807
trento_cse,ipv6_cycles_per_segment_at_six_engines,5.673
trento_cse,max_delays_ns,5.177
trento_cse,period_ns,0.909
trento_cse,power_mw,48.2739
trento_cse,setup_slack_ns,0.010138
trento_cse,synth_cells,56329
trento_cse,timed_endpoints,56452
trento_cse,wire_length_um,715073
trento_cse-scan_out,bench_core_reset_first_okay_fab_cycles,6
trento_cse-scan_out,bench_cycles,24441
trento_cse-scan_out,bench_engines,4
trento_cse-scan_out,bench_init_cycles,2053
trento_cse-scan_out,bench_ipv4_cycles_per_segment,5.5021
trento_cse-scan_out,bench_ipv6_cycles_per_segment,8.5066
trento_cse-scan_out,bench_peak_end_ns,21368.3
trento_cse-scan_out,bench_peak_start_ns,13694.5
trento_cse-scan_out,bench_syn_latency_cycles,31
trento_cse-scan_out,cell_area_um2,9915.93
trento_cse-scan_out,core_area_um2,45791.5
trento_cse-scan_out,die_area_um2,46258.9
trento_cse-scan_out,die_aspect_ratio,1.29871
trento_cse-scan_out,excepted_endpoints,316
trento_cse-scan_out,exceptions,14
trento_cse-scan_out,hold_slack_ns,0.002074
trento_cse-scan_out,ipv4_cycles_per_segment_at_six_engines,3.66807
trento_cse-scan_out,ipv6_cycles_per_segment_at_six_engines,5.67107
trento_cse-scan_out,max_delays_ns,5.177
trento_cse-scan_out,period_ns,0.909
trento_cse-scan_out,power_mw,48.2081
trento_cse-scan_out,setup_slack_ns,0.008342
trento_cse-scan_out,synth_cells,56324
trento_cse-scan_out,timed_endpoints,56386
trento_cse-scan_out,wire_length_um,712200
