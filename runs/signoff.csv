name,figure,value
lauderdale,bench_demap_lanes,8
lauderdale,bench_demap_window_end_ns,3.7544e+07
lauderdale,bench_demap_window_start_ns,3.7337e+07
lauderdale,bench_pass_cycles_per_symbol,63.958
lauderdale,bench_prior_latency_cycles,23
lauderdale,cell_area_um2,1.05764e+06
lauderdale,core_area_um2,4.72721e+06
lauderdale,demap_pass_cycles_x_lanes,511.664
lauderdale,die_area_um2,8.3984e+06
lauderdale,excepted_endpoints,946
lauderdale,exceptions,24
lauderdale,hold_slack_ns,0.097676
lauderdale,max_delays_ns,309.78
lauderdale,period_ns,8.695
lauderdale,power_mw,62.7527
lauderdale,setup_slack_ns,0
lauderdale,synth_cells,51910
lauderdale,timed_endpoints,83855
lauderdale,wire_length_um,4.10151e+06
