name,figure,value
kyoton_spa,bench_completion_bursts,13
kyoton_spa,bench_cycles,21647
kyoton_spa,bench_issue_per_cycle_after_stall,0.96
kyoton_spa,bench_read_lines_per_us,123.6
kyoton_spa,cell_area_um2,21138.1
kyoton_spa,core_area_um2,53287
kyoton_spa,die_area_um2,54725.5
kyoton_spa,excepted_endpoints,68360
kyoton_spa,exceptions,29
kyoton_spa,hold_slack_ns,0.001741
kyoton_spa,max_delays_ns,0.6
kyoton_spa,period_ns,0.7407
kyoton_spa,power_mw,300.716
kyoton_spa,setup_slack_ns,0.03276
kyoton_spa,synth_cells,87392
kyoton_spa,timed_endpoints,219326
kyoton_spa,wire_length_um,1.09994e+06
