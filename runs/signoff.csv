name,figure,value
windhover_bha,bench_detect_latency_cycles,11
windhover_bha,bench_throughput_msps,115.009
windhover_bha,bench_window_end_ns,1.83577e+06
windhover_bha,bench_window_start_ns,1.43684e+06
windhover_bha,cell_area_um2,862720
windhover_bha,core_area_um2,2.82551e+06
windhover_bha,die_area_um2,2.89916e+06
windhover_bha,excepted_endpoints,1038
windhover_bha,exceptions,12
windhover_bha,hold_slack_ns,0.090857
windhover_bha,max_delays_ns,48.695
windhover_bha,period_ns,8.695
windhover_bha,power_mw,75.5522
windhover_bha,setup_slack_ns,0.735913
windhover_bha,synth_cells,34934
windhover_bha,timed_endpoints,38299
windhover_bha,wire_length_um,3.0261e+06
