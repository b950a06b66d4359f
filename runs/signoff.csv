name,figure,value
lauderdale,bench_demap_lanes,8
lauderdale,bench_demap_window_end_ns,3.7544e+07
lauderdale,bench_demap_window_start_ns,3.7337e+07
lauderdale,bench_pass_cycles_per_symbol,63.958
lauderdale,bench_prior_latency_cycles,23
lauderdale,cell_area_um2,888337
lauderdale,core_area_um2,4.3867e+06
lauderdale,demap_pass_cycles_x_lanes,511.664
lauderdale,die_area_um2,7.94112e+06
lauderdale,excepted_endpoints,942
lauderdale,exceptions,24
lauderdale,hold_slack_ns,0.066834
lauderdale,max_delays_ns,309.78
lauderdale,period_ns,8.695
lauderdale,power_mw,31.0048
lauderdale,setup_slack_ns,0
lauderdale,synth_cells,33487
lauderdale,timed_endpoints,79942
lauderdale,wire_length_um,3.26671e+06
lauderdale_133,bench_demap_lanes,8
lauderdale_133,bench_demap_window_end_ns,3.7544e+07
lauderdale_133,bench_demap_window_start_ns,3.73267e+07
lauderdale_133,bench_pass_cycles_per_symbol,63.958
lauderdale_133,bench_prior_latency_cycles,23
lauderdale_133,cell_area_um2,888337
lauderdale_133,core_area_um2,4.3867e+06
lauderdale_133,demap_pass_cycles_x_lanes,511.664
lauderdale_133,die_area_um2,7.94112e+06
lauderdale_133,excepted_endpoints,942
lauderdale_133,exceptions,24
lauderdale_133,hold_slack_ns,0.066834
lauderdale_133,max_delays_ns,305
lauderdale_133,period_ns,7.5
lauderdale_133,power_mw,33.7416
lauderdale_133,setup_slack_ns,0
lauderdale_133,synth_cells,33487
lauderdale_133,timed_endpoints,79942
lauderdale_133,wire_length_um,3.26671e+06
