name,figure,value
kyoton_spa,bench_ack_wait_max_ns,93
kyoton_spa,bench_block_replays_seen,12
kyoton_spa,bench_block_timer_replays,2
kyoton_spa,bench_completion_bursts,15
kyoton_spa,bench_crc_errors,0
kyoton_spa,bench_crc_injected,336
kyoton_spa,bench_cycles,30463
kyoton_spa,bench_flits_from_block_received,628
kyoton_spa,bench_flits_from_block_sent,628
kyoton_spa,bench_flits_to_block_acknowledged,760
kyoton_spa,bench_flits_to_block_sent,760
kyoton_spa,bench_hazards_checked,27
kyoton_spa,bench_issue_per_cycle_after_stall,1.06
kyoton_spa,bench_link_errors_crc,0
kyoton_spa,bench_link_errors_replays,0
kyoton_spa,bench_link_events_crc,288
kyoton_spa,bench_link_events_replays,272
kyoton_spa,bench_link_reads,55
kyoton_spa,bench_link_reads_after_core_reset,6
kyoton_spa,bench_link_reads_crc_above_carry,14
kyoton_spa,bench_link_reads_crc_below_carry,19
kyoton_spa,bench_link_reads_held_through_core_reset,3
kyoton_spa,bench_link_reads_replays_above_carry,14
kyoton_spa,bench_link_reads_replays_below_carry,19
kyoton_spa,bench_link_reads_zero_after_core_reset,3
kyoton_spa,bench_read_after_read,29
kyoton_spa,bench_read_after_write,46
kyoton_spa,bench_read_lines_per_us,30.4
kyoton_spa,bench_reads_together,13
kyoton_spa,bench_retries_from_block,0
kyoton_spa,bench_retries_from_partner,0
kyoton_spa,bench_retry_links,2
kyoton_spa,bench_sync_losses_one_cycle_fewest,10
kyoton_spa,bench_sync_losses_two_cycles_fewest,5
kyoton_spa,bench_sync_losses_under_check,16
kyoton_spa,bench_timer_replay_interval_cycles,1030
kyoton_spa,bench_timer_replays,0
kyoton_spa,bench_tracker_full,53
kyoton_spa,bench_write_after_read,17
kyoton_spa,bench_write_after_write,15
kyoton_spa,cell_area_um2,16437.2
kyoton_spa,core_area_um2,48013.7
kyoton_spa,die_area_um2,49380.7
kyoton_spa,excepted_endpoints,57774
kyoton_spa,exceptions,29
kyoton_spa,hold_slack_ns,0.004408
kyoton_spa,max_delays_ns,0.6
kyoton_spa,period_ns,0.7407
kyoton_spa,power_mw,292.631
kyoton_spa,setup_slack_ns,0.035769
kyoton_spa,synth_cells,69848
kyoton_spa,timed_endpoints,177470
kyoton_spa,wire_length_um,944320
