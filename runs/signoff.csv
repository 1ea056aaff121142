name,figure,value
sltx,bench_latency_cycles,3495
sltx,bench_symbol_cycles,3082
sltx,cell_area_um2,8683.44
sltx,core_area_um2,26794.6
sltx,die_area_um2,27516.7
sltx,excepted_endpoints,423
sltx,exceptions,11
sltx,hold_slack_ns,0.013196
sltx,max_delays_ns,2.26
sltx,period_ns,0.904
sltx,power_mw,75.3546
sltx,setup_slack_ns,0.023237
sltx,synth_cells,56533
sltx,timed_endpoints,31432
sltx,wire_length_um,318489
