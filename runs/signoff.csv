name,figure,value
windhover_bha,bench_detect_latency_cycles,11
windhover_bha,bench_throughput_msps,115.009
windhover_bha,bench_window_end_ns,1.83577e+06
windhover_bha,bench_window_start_ns,1.43684e+06
windhover_bha,cell_area_um2,862749
windhover_bha,core_area_um2,2.82551e+06
windhover_bha,die_area_um2,2.89916e+06
windhover_bha,excepted_endpoints,1038
windhover_bha,exceptions,12
windhover_bha,hold_slack_ns,0.091424
windhover_bha,max_delays_ns,48.695
windhover_bha,period_ns,8.695
windhover_bha,power_mw,75.4602
windhover_bha,setup_slack_ns,0.337304
windhover_bha,synth_cells,34934
windhover_bha,timed_endpoints,38307
windhover_bha,wire_length_um,3.02305e+06
windhover_bha_eco1,bench_detect_latency_cycles,11
windhover_bha_eco1,bench_throughput_msps,115.009
windhover_bha_eco1,bench_window_end_ns,1.83577e+06
windhover_bha_eco1,bench_window_start_ns,1.43684e+06
windhover_bha_eco1,cell_area_um2,862831
windhover_bha_eco1,core_area_um2,2.82551e+06
windhover_bha_eco1,die_area_um2,2.89916e+06
windhover_bha_eco1,excepted_endpoints,1038
windhover_bha_eco1,exceptions,12
windhover_bha_eco1,hold_slack_ns,0.091424
windhover_bha_eco1,max_delays_ns,48.695
windhover_bha_eco1,period_ns,8.695
windhover_bha_eco1,power_mw,75.46
windhover_bha_eco1,setup_slack_ns,0.337303
windhover_bha_eco1,synth_cells,34934
windhover_bha_eco1,timed_endpoints,38299
windhover_bha_eco1,wire_length_um,3.02315e+06
