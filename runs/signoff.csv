name,figure,value
dpe_quad,bench_busy_stop_cycles,1048
dpe_quad,bench_event_interval_cycles,2
dpe_quad,bench_restart_cycles,9
dpe_quad,bench_stop_cycles,1
dpe_quad,bench_update_latency_cycles,14
dpe_quad,cell_area_um2,415871
dpe_quad,core_area_um2,1.41684e+06
dpe_quad,die_area_um2,1.44756e+06
dpe_quad,excepted_endpoints,1642
dpe_quad,exceptions,12
dpe_quad,hold_slack_ns,0.054236
dpe_quad,max_delays_ns,18.5106
dpe_quad,period_ns,8.5106
dpe_quad,power_mw,21.691
dpe_quad,setup_slack_ns,0.919145
dpe_quad,synth_cells,22987
dpe_quad,timed_endpoints,14680
dpe_quad,wire_length_um,1.11722e+06
dpe_top,bench_busy_stop_cycles,1048
dpe_top,bench_event_interval_cycles,2
dpe_top,bench_restart_cycles,9
dpe_top,bench_stop_cycles,1
dpe_top,bench_update_latency_cycles,14
dpe_top,cell_area_um2,279436
dpe_top,core_area_um2,9.88186e+06
dpe_top,die_area_um2,1.00222e+07
dpe_top,excepted_endpoints,5564
dpe_top,exceptions,20
dpe_top,hold_slack_ns,0.082229
dpe_top,max_delays_ns,18.5106
dpe_top,period_ns,8.5106
dpe_top,power_mw,106.469
dpe_top,setup_slack_ns,0.759826
dpe_top,synth_cells,9371
dpe_top,timed_endpoints,16369
dpe_top,wire_length_um,1.34634e+06
dpe_top_eco,bench_busy_stop_cycles,1028
dpe_top_eco,bench_event_interval_cycles,2
dpe_top_eco,bench_restart_cycles,9
dpe_top_eco,bench_stop_cycles,1
dpe_top_eco,bench_update_latency_cycles,14
dpe_top_eco,cell_area_um2,304349
dpe_top_eco,core_area_um2,9.88186e+06
dpe_top_eco,die_area_um2,1.00222e+07
dpe_top_eco,excepted_endpoints,6054
dpe_top_eco,exceptions,20
dpe_top_eco,hold_slack_ns,0.082296
dpe_top_eco,max_delays_ns,18.5106
dpe_top_eco,period_ns,8.5106
dpe_top_eco,power_mw,108.141
dpe_top_eco,setup_slack_ns,0.572141
dpe_top_eco,synth_cells,10401
dpe_top_eco,timed_endpoints,17758
dpe_top_eco,wire_length_um,1.46488e+06
