name,figure,value
txb,bench_ack_walk_cycles,214
txb,bench_ack_walk_cycles_per_block,2
txb,bench_bist_close_cycles,0
txb,bench_bist_cycles,10490
txb,bench_block_switch_idle_cycles,0
txb,bench_cycles,3852
txb,bench_egress_rate_pct,100
txb,bench_emptying_switch_idle_cycles,0
txb,bench_emptying_switch_pairs,1128
txb,bench_enqueue_slot_switch_idle_cycles,0
txb,bench_free_blocks_lowest,149
txb,bench_free_list_swept_blocks,512
txb,bench_handover_link_read_idle_cycles,0
txb,bench_handover_link_read_pairs,104
txb,bench_ingress_rate_pct,100
txb,bench_ingress_ready_low_cycles,0
txb,bench_init_cycles,260
txb,bench_live_tail_switch_idle_cycles,0
txb,bench_moved_tail_switch_idle_cycles,0
txb,bench_moved_tail_switch_pairs,52
txb,bench_power_timeout_cycles,2001
txb,bench_read_latency_cycles,7
txb,bench_reg_ack_edges_most,4
txb,bench_reg_ack_timed_accesses,10
txb,bench_steady_end_ns,28033
txb,bench_steady_start_ns,8613
txb,bench_switch_idle_cycles,0
txb,bench_switch_idle_rewind_cycles,0
txb,bench_switch_idle_short_cycles,2
txb,bench_tail_mark_rounds,70
txb,cell_area_um2,643145
txb,core_area_um2,5.56946e+06
txb,die_area_um2,5.68094e+06
txb,excepted_endpoints,11996
txb,exceptions,16
txb,hold_slack_ns,0.097904
txb,max_delays_ns,59.71
txb,period_ns,9.71
txb,power_mw,233.061
txb,setup_slack_ns,1.07553
txb,synth_cells,27786
txb,timed_endpoints,55846
txb,wire_length_um,3.23489e+06
upper_bank,bench_cycles,5038
upper_bank,bench_steady_end_ns,48841
upper_bank,bench_steady_start_ns,10001
upper_bank,cell_area_um2,32312.6
upper_bank,core_area_um2,1.26522e+06
upper_bank,die_area_um2,1.26522e+06
upper_bank,excepted_endpoints,0
upper_bank,exceptions,2
upper_bank,hold_slack_ns,0.092519
upper_bank,period_ns,9.71
upper_bank,power_mw,94.16
upper_bank,setup_slack_ns,1.2757
upper_bank,synth_cells,305
upper_bank,timed_endpoints,2878
upper_bank,wire_length_um,338541
