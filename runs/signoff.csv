name,figure,value
kyoton_spa,bench_completion_bursts,15
kyoton_spa,bench_crc_errors,0
kyoton_spa,bench_cycles,29909
kyoton_spa,bench_flits_from_block_received,560
kyoton_spa,bench_flits_from_block_sent,560
kyoton_spa,bench_flits_to_block_acknowledged,693
kyoton_spa,bench_flits_to_block_sent,693
kyoton_spa,bench_hazards_checked,34
kyoton_spa,bench_issue_per_cycle_after_stall,1.02
kyoton_spa,bench_read_after_read,26
kyoton_spa,bench_read_after_write,37
kyoton_spa,bench_read_lines_per_us,30
kyoton_spa,bench_reads_together,8
kyoton_spa,bench_retries_from_block,0
kyoton_spa,bench_retries_from_partner,0
kyoton_spa,bench_timer_replays,0
kyoton_spa,bench_tracker_full,50
kyoton_spa,bench_write_after_read,21
kyoton_spa,bench_write_after_write,19
kyoton_spa,cell_area_um2,16219.2
kyoton_spa,core_area_um2,48013.7
kyoton_spa,die_area_um2,49380.7
kyoton_spa,excepted_endpoints,57438
kyoton_spa,exceptions,29
kyoton_spa,hold_slack_ns,0.010445
kyoton_spa,max_delays_ns,0.6
kyoton_spa,period_ns,0.7407
kyoton_spa,power_mw,292.372
kyoton_spa,setup_slack_ns,0.061246
kyoton_spa,synth_cells,69255
kyoton_spa,timed_endpoints,176582
kyoton_spa,wire_length_um,960571
