name,figure,value
sltx,bench_latency_cycles,3495
sltx,bench_symbol_cycles,3082
sltx,cell_area_um2,8251.94
sltx,core_area_um2,26794.6
sltx,die_area_um2,27516.7
sltx,excepted_endpoints,209
sltx,exceptions,11
sltx,hold_slack_ns,0.012326
sltx,max_delays_ns,2.0796
sltx,period_ns,0.8138
sltx,power_mw,76.3138
sltx,setup_slack_ns,0.021247
sltx,synth_cells,56474
sltx,timed_endpoints,31784
sltx,wire_length_um,320154
sltx_eco1,bench_latency_cycles,3495
sltx_eco1,bench_symbol_cycles,3082
sltx_eco1,cell_area_um2,8062.73
sltx_eco1,core_area_um2,26794.6
sltx_eco1,die_area_um2,27516.7
sltx_eco1,excepted_endpoints,244
sltx_eco1,exceptions,11
sltx_eco1,hold_slack_ns,0.011397
sltx_eco1,max_delays_ns,2.26
sltx_eco1,period_ns,0.904
sltx_eco1,power_mw,68.7077
sltx_eco1,setup_slack_ns,0.02854
sltx_eco1,synth_cells,57276
sltx_eco1,timed_endpoints,31874
sltx_eco1,wire_length_um,319472
sltx_eco2,bench_latency_cycles,3495
sltx_eco2,bench_symbol_cycles,3082
sltx_eco2,cell_area_um2,8108.26
sltx_eco2,core_area_um2,26794.6
sltx_eco2,die_area_um2,27516.7
sltx_eco2,excepted_endpoints,209
sltx_eco2,exceptions,11
sltx_eco2,hold_slack_ns,0.013044
sltx_eco2,max_delays_ns,2.26
sltx_eco2,period_ns,0.904
sltx_eco2,power_mw,68.4601
sltx_eco2,setup_slack_ns,0.022819
sltx_eco2,synth_cells,56822
sltx_eco2,timed_endpoints,31764
sltx_eco2,wire_length_um,313321
