name,figure,value
ll_port,bench_link_util_lo_pct,100
ll_port,bench_link_util_pct,100
ll_port,bench_rx_latency_cycles,10
ll_port,cell_area_um2,11746.8
ll_port,core_area_um2,24861.2
ll_port,die_area_um2,26275.8
ll_port,excepted_endpoints,18854
ll_port,exceptions,21
ll_port,hold_slack_ns,0.010746
ll_port,max_delays_ns,10.51
ll_port,period_ns,1
ll_port,power_mw,73.332
ll_port,setup_slack_ns,0.048209
ll_port,synth_cells,48739
ll_port,timed_endpoints,119030
ll_port,wire_length_um,551652
ll_port_1p1g,bench_link_util_lo_pct,100
ll_port_1p1g,bench_link_util_pct,100
ll_port_1p1g,bench_rx_latency_cycles,10
ll_port_1p1g,cell_area_um2,11589
ll_port_1p1g,core_area_um2,24861.2
ll_port_1p1g,die_area_um2,26275.8
ll_port_1p1g,excepted_endpoints,18854
ll_port_1p1g,exceptions,21
ll_port_1p1g,hold_slack_ns,0.010371
ll_port_1p1g,max_delays_ns,11.055
ll_port_1p1g,period_ns,0.909
ll_port_1p1g,power_mw,75.0266
ll_port_1p1g,setup_slack_ns,0.020554
ll_port_1p1g,synth_cells,48865
ll_port_1p1g,timed_endpoints,119030
ll_port_1p1g,wire_length_um,571131
ll_port_c,bench_link_util_lo_pct,100
ll_port_c,bench_link_util_pct,100
ll_port_c,bench_rx_latency_cycles,10
ll_port_c,cell_area_um2,11633.7
ll_port_c,core_area_um2,22055.2
ll_port_c,die_area_um2,23377.7
ll_port_c,excepted_endpoints,18854
ll_port_c,exceptions,21
ll_port_c,hold_slack_ns,0.011196
ll_port_c,max_delays_ns,10.51
ll_port_c,period_ns,1
ll_port_c,power_mw,72.8214
ll_port_c,setup_slack_ns,0.060549
ll_port_c,synth_cells,48739
ll_port_c,timed_endpoints,119030
ll_port_c,wire_length_um,555218
ll_port_eco,bench_link_util_lo_pct,100
ll_port_eco,bench_link_util_pct,100
ll_port_eco,bench_rx_latency_cycles,10
ll_port_eco,cell_area_um2,11709.9
ll_port_eco,core_area_um2,24861.2
ll_port_eco,die_area_um2,26275.8
ll_port_eco,excepted_endpoints,18932
ll_port_eco,exceptions,21
ll_port_eco,hold_slack_ns,0.011969
ll_port_eco,max_delays_ns,10.51
ll_port_eco,period_ns,1
ll_port_eco,power_mw,73.4383
ll_port_eco,setup_slack_ns,0.045174
ll_port_eco,synth_cells,48490
ll_port_eco,timed_endpoints,119015
ll_port_eco,wire_length_um,552058
ll_port_lp,bench_link_util_lo_pct,100
ll_port_lp,bench_link_util_pct,100
ll_port_lp,bench_power_window_end_ns,5606.82
ll_port_lp,bench_power_window_start_ns,1606.82
ll_port_lp,bench_rx_latency_cycles,10
ll_port_lp,cell_area_um2,11769.6
ll_port_lp,core_area_um2,24861.2
ll_port_lp,die_area_um2,26275.8
ll_port_lp,excepted_endpoints,18910
ll_port_lp,exceptions,21
ll_port_lp,hold_slack_ns,0.012222
ll_port_lp,max_delays_ns,10.51
ll_port_lp,period_ns,1
ll_port_lp,power_mw,71.432
ll_port_lp,setup_slack_ns,0.03119
ll_port_lp,synth_cells,48582
ll_port_lp,timed_endpoints,119081
ll_port_lp,wire_length_um,560344
