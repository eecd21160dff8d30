name,figure,value
tl1_bank,bench_alarm_stall_cycles,2
tl1_bank,bench_cycles,3175
tl1_bank,bench_hit_behind_miss_cycles,25
tl1_bank,bench_hit_latency_max_cycles,6
tl1_bank,bench_hit_quads_per_cycle,4
tl1_bank,bench_stream_one_port_quads_per_cycle,1
tl1_bank,bench_stream_quads_per_cycle,4
tl1_bank,bench_workload_from_ns,679.8
tl1_bank,bench_workload_to_ns,2811
tl1_bank,cell_area_um2,1425.91
tl1_bank,core_area_um2,9561.21
tl1_bank,die_area_um2,9704.45
tl1_bank,excepted_endpoints,0
tl1_bank,exceptions,2
tl1_bank,hold_slack_ns,0.006598
tl1_bank,period_ns,0.888
tl1_bank,power_mw,44.7379
tl1_bank,setup_slack_ns,0.052419
tl1_bank,synth_cells,7118
tl1_bank,timed_endpoints,9118
tl1_bank,wire_length_um,95411.8
tl1_top,bench_alarm_stall_cycles,2
tl1_top,bench_cycles,3175
tl1_top,bench_hit_behind_miss_cycles,25
tl1_top,bench_hit_latency_max_cycles,6
tl1_top,bench_hit_quads_per_cycle,4
tl1_top,bench_stream_one_port_quads_per_cycle,1
tl1_top,bench_stream_quads_per_cycle,4
tl1_top,bench_workload_from_ns,679.8
tl1_top,bench_workload_to_ns,2811
tl1_top,cell_area_um2,6094.94
tl1_top,core_area_um2,58162.1
tl1_top,die_area_um2,58632.6
tl1_top,excepted_endpoints,0
tl1_top,exceptions,2
tl1_top,hold_slack_ns,0.011761
tl1_top,period_ns,0.888
tl1_top,power_mw,199.236
tl1_top,setup_slack_ns,0.039874
tl1_top,synth_cells,22480
tl1_top,timed_endpoints,32276
tl1_top,wire_length_um,391765
