name,figure,value
windhover_bha,bench_detect_latency_cycles,11
windhover_bha,bench_throughput_msps,115.009
windhover_bha,cell_area_um2,882158
windhover_bha,core_area_um2,2.8838e+06
windhover_bha,die_area_um2,2.9582e+06
windhover_bha,excepted_endpoints,1058
windhover_bha,exceptions,12
windhover_bha,hold_slack_ns,0.045949
windhover_bha,max_delays_ns,48.695
windhover_bha,period_ns,8.695
windhover_bha,power_mw,74.0696
windhover_bha,setup_slack_ns,0.959649
windhover_bha,synth_cells,38699
windhover_bha,timed_endpoints,36555
windhover_bha,wire_length_um,3.22869e+06
