name,figure,value
avs3_syntax_decoder,bench_coef_tx_wait_cycles,0
avs3_syntax_decoder,bench_cu_gap_max,2
avs3_syntax_decoder,bench_cu_gap_raw_max,31
avs3_syntax_decoder,bench_cycles,147217
avs3_syntax_decoder,bench_lcu_cycles_max,3377
avs3_syntax_decoder,bench_workload_end_ns,173127
avs3_syntax_decoder,bench_workload_start_ns,184
avs3_syntax_decoder,cell_area_um2,8022.27
avs3_syntax_decoder,core_area_um2,18083
avs3_syntax_decoder,die_area_um2,18677
avs3_syntax_decoder,excepted_endpoints,40153
avs3_syntax_decoder,exceptions,16
avs3_syntax_decoder,hold_slack_ns,0.009069
avs3_syntax_decoder,max_delays_ns,11.176
avs3_syntax_decoder,period_ns,1.176
avs3_syntax_decoder,power_mw,31.1843
avs3_syntax_decoder,setup_slack_ns,0.031942
avs3_syntax_decoder,synth_cells,47460
avs3_syntax_decoder,timed_endpoints,45846
avs3_syntax_decoder,wire_length_um,412098
