name,figure,value
avs3_syntax_decoder,bench_cu_gap_max,2
avs3_syntax_decoder,bench_cu_gap_raw_max,49
avs3_syntax_decoder,bench_cycles,50312
avs3_syntax_decoder,bench_lcu_cycles_max,2934
avs3_syntax_decoder,bench_workload_end_ns,59167
avs3_syntax_decoder,bench_workload_start_ns,184
avs3_syntax_decoder,cell_area_um2,8038.93
avs3_syntax_decoder,core_area_um2,16551.9
avs3_syntax_decoder,die_area_um2,17120.4
avs3_syntax_decoder,excepted_endpoints,27322
avs3_syntax_decoder,exceptions,15
avs3_syntax_decoder,hold_slack_ns,0.00872
avs3_syntax_decoder,max_delays_ns,11.176
avs3_syntax_decoder,period_ns,1.176
avs3_syntax_decoder,power_mw,27.2625
avs3_syntax_decoder,setup_slack_ns,0.082259
avs3_syntax_decoder,synth_cells,32620
avs3_syntax_decoder,timed_endpoints,40764
avs3_syntax_decoder,wire_length_um,338859
