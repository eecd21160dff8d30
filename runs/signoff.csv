name,figure,value
tl1_bank,bench_alarm_hold_cycles,16
tl1_bank,bench_alarm_stall_cycles,2
tl1_bank,bench_beside_contention_port0_quads_per_cycle,1
tl1_bank,bench_beside_parked_port0_quads_per_cycle,1
tl1_bank,bench_contention_2_ports_quads_per_cycle,1
tl1_bank,bench_contention_3_ports_quads_per_cycle,1
tl1_bank,bench_contention_4_ports_quads_per_cycle,1
tl1_bank,bench_cycles,6063
tl1_bank,bench_fill_hold_cycles,67
tl1_bank,bench_hit_behind_miss_cycles,8
tl1_bank,bench_hit_latency_max_cycles,9
tl1_bank,bench_hit_quads_per_cycle,4
tl1_bank,bench_late_bound_wait_after_late_cycles,13
tl1_bank,bench_late_bound_wait_cycles,16
tl1_bank,bench_late_head_next_read_cycles,6
tl1_bank,bench_late_head_wait_after_return_cycles,11
tl1_bank,bench_late_read_wait_cycles,13
tl1_bank,bench_own_bank_valve_misses_port0_quads_per_cycle,1
tl1_bank,bench_own_bank_valve_port0_quads_per_cycle,1
tl1_bank,bench_stream_one_port_quads_per_cycle,1
tl1_bank,bench_stream_quads_per_cycle,4
tl1_bank,bench_take_random_first_4000_cycles_quads_per_cycle,2.583
tl1_bank,bench_take_random_quads_per_cycle,2.608
tl1_bank,bench_workload_from_ns,723.3
tl1_bank,bench_workload_to_ns,2854.5
tl1_bank,cell_area_um2,1692.08
tl1_bank,core_area_um2,9942.86
tl1_bank,die_area_um2,10101.6
tl1_bank,excepted_endpoints,0
tl1_bank,exceptions,2
tl1_bank,hold_slack_ns,0.008778
tl1_bank,period_ns,0.888
tl1_bank,power_mw,44.6627
tl1_bank,setup_slack_ns,0.017657
tl1_bank,synth_cells,7984
tl1_bank,timed_endpoints,11040
tl1_bank,wire_length_um,103453
tl1_bank_eco,bench_alarm_hold_cycles,16
tl1_bank_eco,bench_alarm_stall_cycles,2
tl1_bank_eco,bench_beside_contention_port0_quads_per_cycle,1
tl1_bank_eco,bench_beside_parked_port0_quads_per_cycle,1
tl1_bank_eco,bench_contention_2_ports_quads_per_cycle,1
tl1_bank_eco,bench_contention_3_ports_quads_per_cycle,1
tl1_bank_eco,bench_contention_4_ports_quads_per_cycle,1
tl1_bank_eco,bench_cycles,6063
tl1_bank_eco,bench_fill_hold_cycles,67
tl1_bank_eco,bench_hit_behind_miss_cycles,8
tl1_bank_eco,bench_hit_latency_max_cycles,9
tl1_bank_eco,bench_hit_quads_per_cycle,4
tl1_bank_eco,bench_late_bound_wait_after_late_cycles,13
tl1_bank_eco,bench_late_bound_wait_cycles,16
tl1_bank_eco,bench_late_head_next_read_cycles,6
tl1_bank_eco,bench_late_head_wait_after_return_cycles,11
tl1_bank_eco,bench_late_read_wait_cycles,13
tl1_bank_eco,bench_own_bank_valve_misses_port0_quads_per_cycle,1
tl1_bank_eco,bench_own_bank_valve_port0_quads_per_cycle,1
tl1_bank_eco,bench_stream_one_port_quads_per_cycle,1
tl1_bank_eco,bench_stream_quads_per_cycle,4
tl1_bank_eco,bench_take_random_first_4000_cycles_quads_per_cycle,2.583
tl1_bank_eco,bench_take_random_quads_per_cycle,2.608
tl1_bank_eco,bench_workload_from_ns,723.3
tl1_bank_eco,bench_workload_to_ns,2854.5
tl1_bank_eco,cell_area_um2,1692.08
tl1_bank_eco,core_area_um2,9942.86
tl1_bank_eco,die_area_um2,10101.6
tl1_bank_eco,excepted_endpoints,0
tl1_bank_eco,exceptions,2
tl1_bank_eco,hold_slack_ns,0.008773
tl1_bank_eco,period_ns,0.888
tl1_bank_eco,power_mw,44.6618
tl1_bank_eco,setup_slack_ns,0.01717
tl1_bank_eco,synth_cells,7984
tl1_bank_eco,timed_endpoints,11036
tl1_bank_eco,wire_length_um,103567
tl1_top,bench_alarm_hold_cycles,16
tl1_top,bench_alarm_stall_cycles,2
tl1_top,bench_beside_contention_port0_quads_per_cycle,1
tl1_top,bench_beside_parked_port0_quads_per_cycle,1
tl1_top,bench_contention_2_ports_quads_per_cycle,1
tl1_top,bench_contention_3_ports_quads_per_cycle,1
tl1_top,bench_contention_4_ports_quads_per_cycle,1
tl1_top,bench_cycles,6063
tl1_top,bench_fill_hold_cycles,67
tl1_top,bench_hit_behind_miss_cycles,8
tl1_top,bench_hit_latency_max_cycles,9
tl1_top,bench_hit_quads_per_cycle,4
tl1_top,bench_late_bound_wait_after_late_cycles,13
tl1_top,bench_late_bound_wait_cycles,16
tl1_top,bench_late_head_next_read_cycles,6
tl1_top,bench_late_head_wait_after_return_cycles,11
tl1_top,bench_late_read_wait_cycles,13
tl1_top,bench_own_bank_valve_misses_port0_quads_per_cycle,1
tl1_top,bench_own_bank_valve_port0_quads_per_cycle,1
tl1_top,bench_stream_one_port_quads_per_cycle,1
tl1_top,bench_stream_quads_per_cycle,4
tl1_top,bench_take_random_first_4000_cycles_quads_per_cycle,2.583
tl1_top,bench_take_random_quads_per_cycle,2.608
tl1_top,bench_workload_from_ns,723.3
tl1_top,bench_workload_to_ns,2854.5
tl1_top,cell_area_um2,6240.41
tl1_top,core_area_um2,60960.3
tl1_top,die_area_um2,61442.2
tl1_top,excepted_endpoints,0
tl1_top,exceptions,2
tl1_top,hold_slack_ns,0.012121
tl1_top,period_ns,0.888
tl1_top,power_mw,196.391
tl1_top,setup_slack_ns,0.032668
tl1_top,synth_cells,23413
tl1_top,timed_endpoints,32832
tl1_top,wire_length_um,398737
tl1_top_eco,bench_alarm_hold_cycles,16
tl1_top_eco,bench_alarm_stall_cycles,2
tl1_top_eco,bench_beside_contention_port0_quads_per_cycle,1
tl1_top_eco,bench_beside_parked_port0_quads_per_cycle,1
tl1_top_eco,bench_contention_2_ports_quads_per_cycle,1
tl1_top_eco,bench_contention_3_ports_quads_per_cycle,1
tl1_top_eco,bench_contention_4_ports_quads_per_cycle,1
tl1_top_eco,bench_cycles,6063
tl1_top_eco,bench_fill_hold_cycles,67
tl1_top_eco,bench_hit_behind_miss_cycles,8
tl1_top_eco,bench_hit_latency_max_cycles,9
tl1_top_eco,bench_hit_quads_per_cycle,4
tl1_top_eco,bench_late_bound_wait_after_late_cycles,13
tl1_top_eco,bench_late_bound_wait_cycles,16
tl1_top_eco,bench_late_head_next_read_cycles,6
tl1_top_eco,bench_late_head_wait_after_return_cycles,11
tl1_top_eco,bench_late_read_wait_cycles,13
tl1_top_eco,bench_own_bank_valve_misses_port0_quads_per_cycle,1
tl1_top_eco,bench_own_bank_valve_port0_quads_per_cycle,1
tl1_top_eco,bench_stream_one_port_quads_per_cycle,1
tl1_top_eco,bench_stream_quads_per_cycle,4
tl1_top_eco,bench_take_random_first_4000_cycles_quads_per_cycle,2.583
tl1_top_eco,bench_take_random_quads_per_cycle,2.608
tl1_top_eco,bench_workload_from_ns,723.3
tl1_top_eco,bench_workload_to_ns,2854.5
tl1_top_eco,cell_area_um2,6240.41
tl1_top_eco,core_area_um2,60960.3
tl1_top_eco,die_area_um2,61442.2
tl1_top_eco,excepted_endpoints,0
tl1_top_eco,exceptions,2
tl1_top_eco,hold_slack_ns,0.012121
tl1_top_eco,period_ns,0.888
tl1_top_eco,power_mw,196.389
tl1_top_eco,setup_slack_ns,0.035066
tl1_top_eco,synth_cells,23413
tl1_top_eco,timed_endpoints,32822
tl1_top_eco,wire_length_um,399089
