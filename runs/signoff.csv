name,figure,value
avs3_syntax_decoder,bench_cu_gap_max,2
avs3_syntax_decoder,bench_cu_gap_raw_max,44
avs3_syntax_decoder,bench_cycles,91791
avs3_syntax_decoder,bench_lcu_cycles_max,2895
avs3_syntax_decoder,bench_workload_end_ns,107947
avs3_syntax_decoder,bench_workload_start_ns,184
avs3_syntax_decoder,cell_area_um2,7530.16
avs3_syntax_decoder,core_area_um2,17365.9
avs3_syntax_decoder,die_area_um2,17948.3
avs3_syntax_decoder,excepted_endpoints,36816
avs3_syntax_decoder,exceptions,16
avs3_syntax_decoder,hold_slack_ns,0.012009
avs3_syntax_decoder,max_delays_ns,11.176
avs3_syntax_decoder,period_ns,1.176
avs3_syntax_decoder,power_mw,30.331
avs3_syntax_decoder,setup_slack_ns,0.056342
avs3_syntax_decoder,synth_cells,36938
avs3_syntax_decoder,timed_endpoints,42450
avs3_syntax_decoder,wire_length_um,370974
