name,figure,value
trough_cpc,bench_cycles,29773
trough_cpc,bench_events_per_cycle,4
trough_cpc,bench_lost_events,0
trough_cpc,bench_max_detect_latency_cycles,9
trough_cpc,bench_window_end_ns,24476
trough_cpc,bench_window_start_ns,15781
trough_cpc,cell_area_um2,33748.3
trough_cpc,core_area_um2,86179.2
trough_cpc,die_area_um2,87487.1
trough_cpc,excepted_endpoints,832
trough_cpc,exceptions,10
trough_cpc,hold_slack_ns,0.011372
trough_cpc,max_delays_ns,0.8695
trough_cpc,period_ns,0.8695
trough_cpc,power_mw,278.768
trough_cpc,setup_slack_ns,0.073758
trough_cpc,synth_cells,131541
trough_cpc,timed_endpoints,244440
trough_cpc,wire_length_um,2.0459e+06
trough_cpc_1_1,bench_cycles,29773
trough_cpc_1_1,bench_events_per_cycle,4
trough_cpc_1_1,bench_lost_events,0
trough_cpc_1_1,bench_max_detect_latency_cycles,9
trough_cpc_1_1,bench_window_end_ns,24476
trough_cpc_1_1,bench_window_start_ns,15781
trough_cpc_1_1,cell_area_um2,33713.4
trough_cpc_1_1,core_area_um2,86179.2
trough_cpc_1_1,die_area_um2,87487.1
trough_cpc_1_1,excepted_endpoints,824
trough_cpc_1_1,exceptions,10
trough_cpc_1_1,hold_slack_ns,0.008271
trough_cpc_1_1,max_delays_ns,0.8695
trough_cpc_1_1,period_ns,0.8695
trough_cpc_1_1,power_mw,278.957
trough_cpc_1_1,setup_slack_ns,0.084052
trough_cpc_1_1,synth_cells,130029
trough_cpc_1_1,timed_endpoints,244148
trough_cpc_1_1,wire_length_um,1.99164e+06
