name,figure,value
dpe_quad,bench_busy_stop_cycles,1026
dpe_quad,bench_event_interval_cycles,2
dpe_quad,bench_restart_cycles,9
dpe_quad,bench_stop_cycles,1
dpe_quad,bench_update_latency_cycles,14
dpe_quad,cell_area_um2,425201
dpe_quad,core_area_um2,1.41684e+06
dpe_quad,die_area_um2,1.44756e+06
dpe_quad,excepted_endpoints,1792
dpe_quad,exceptions,12
dpe_quad,hold_slack_ns,0.065211
dpe_quad,max_delays_ns,17.4074
dpe_quad,period_ns,7.4074
dpe_quad,power_mw,7.30212
dpe_quad,setup_slack_ns,0.316975
dpe_quad,synth_cells,20447
dpe_quad,timed_endpoints,15988
dpe_quad,wire_length_um,1.08315e+06
dpe_top,bench_busy_stop_cycles,1026
dpe_top,bench_event_interval_cycles,2
dpe_top,bench_restart_cycles,9
dpe_top,bench_stop_cycles,1
dpe_top,bench_update_latency_cycles,14
dpe_top,cell_area_um2,330640
dpe_top,core_area_um2,9.88186e+06
dpe_top,die_area_um2,1.00222e+07
dpe_top,excepted_endpoints,6218
dpe_top,exceptions,20
dpe_top,hold_slack_ns,0.089615
dpe_top,max_delays_ns,17.4074
dpe_top,period_ns,7.4074
dpe_top,power_mw,42.111
dpe_top,setup_slack_ns,0.600289
dpe_top,synth_cells,11931
dpe_top,timed_endpoints,18101
dpe_top,wire_length_um,1.35562e+06
dpe_top_eco,bench_busy_stop_cycles,1026
dpe_top_eco,bench_event_interval_cycles,2
dpe_top_eco,bench_restart_cycles,9
dpe_top_eco,bench_stop_cycles,1
dpe_top_eco,bench_update_latency_cycles,14
dpe_top_eco,cell_area_um2,321963
dpe_top_eco,core_area_um2,9.88186e+06
dpe_top_eco,die_area_um2,1.00222e+07
dpe_top_eco,excepted_endpoints,6214
dpe_top_eco,exceptions,20
dpe_top_eco,hold_slack_ns,0.081416
dpe_top_eco,max_delays_ns,17.4074
dpe_top_eco,period_ns,7.4074
dpe_top_eco,power_mw,42.4791
dpe_top_eco,setup_slack_ns,1.00589
dpe_top_eco,synth_cells,11913
dpe_top_eco,timed_endpoints,18096
dpe_top_eco,wire_length_um,1.31821e+06
