name,figure,value
avs3_syntax_decoder,bench_cu_gap_max,2
avs3_syntax_decoder,bench_cu_gap_raw_max,44
avs3_syntax_decoder,bench_cycles,52155
avs3_syntax_decoder,bench_lcu_cycles_max,3164
avs3_syntax_decoder,bench_workload_end_ns,61334
avs3_syntax_decoder,bench_workload_start_ns,184
avs3_syntax_decoder,cell_area_um2,7181.54
avs3_syntax_decoder,core_area_um2,16534.1
avs3_syntax_decoder,die_area_um2,17102.5
avs3_syntax_decoder,excepted_endpoints,27306
avs3_syntax_decoder,exceptions,15
avs3_syntax_decoder,hold_slack_ns,0.011843
avs3_syntax_decoder,max_delays_ns,11.176
avs3_syntax_decoder,period_ns,1.176
avs3_syntax_decoder,power_mw,27.3156
avs3_syntax_decoder,setup_slack_ns,0.078314
avs3_syntax_decoder,synth_cells,32453
avs3_syntax_decoder,timed_endpoints,40722
avs3_syntax_decoder,wire_length_um,306197
