name,figure,value
sltx,bench_latency_cycles,3495
sltx,bench_symbol_cycles,3082
sltx,cell_area_um2,8038.79
sltx,core_area_um2,26794.6
sltx,die_area_um2,27516.7
sltx,excepted_endpoints,197
sltx,exceptions,11
sltx,hold_slack_ns,0.012014
sltx,max_delays_ns,2.26
sltx,period_ns,0.904
sltx,power_mw,68.6635
sltx,setup_slack_ns,0.028591
sltx,synth_cells,57294
sltx,timed_endpoints,31732
sltx,wire_length_um,316541
