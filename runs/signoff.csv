name,figure,value
windhover_bha,bench_detect_latency_cycles,11
windhover_bha,bench_throughput_msps,115.009
windhover_bha,bench_window_end_ns,1.83303e+06
windhover_bha,bench_window_start_ns,1.43688e+06
windhover_bha,cell_area_um2,931680
windhover_bha,core_area_um2,2.82551e+06
windhover_bha,die_area_um2,2.89916e+06
windhover_bha,excepted_endpoints,1170
windhover_bha,exceptions,14
windhover_bha,hold_slack_ns,0.087649
windhover_bha,max_delays_ns,48.695
windhover_bha,multicycles,3
windhover_bha,period_ns,8.695
windhover_bha,power_mw,83.488
windhover_bha,setup_slack_ns,1.21754
windhover_bha,synth_cells,34980
windhover_bha,timed_endpoints,39871
windhover_bha,wire_length_um,3.45739e+06
windhover_bha_130,bench_detect_latency_cycles,11
windhover_bha_130,bench_throughput_msps,130.005
windhover_bha_130,bench_window_end_ns,1.62158e+06
windhover_bha_130,bench_window_start_ns,1.27116e+06
windhover_bha_130,cell_area_um2,931680
windhover_bha_130,core_area_um2,2.82551e+06
windhover_bha_130,die_area_um2,2.89916e+06
windhover_bha_130,excepted_endpoints,1170
windhover_bha_130,exceptions,14
windhover_bha_130,hold_slack_ns,0.087649
windhover_bha_130,max_delays_ns,47.692
windhover_bha_130,multicycles,3
windhover_bha_130,period_ns,7.692
windhover_bha_130,power_mw,94.2108
windhover_bha_130,setup_slack_ns,0.214542
windhover_bha_130,synth_cells,34980
windhover_bha_130,timed_endpoints,39871
windhover_bha_130,wire_length_um,3.45739e+06
