name,figure,value
dpe_quad,bench_busy_stop_cycles,1026
dpe_quad,bench_event_interval_cycles,2
dpe_quad,bench_restart_cycles,9
dpe_quad,bench_stop_cycles,1
dpe_quad,bench_update_latency_cycles,14
dpe_quad,cell_area_um2,412019
dpe_quad,core_area_um2,1.41684e+06
dpe_quad,die_area_um2,1.44756e+06
dpe_quad,excepted_endpoints,1650
dpe_quad,exceptions,12
dpe_quad,hold_slack_ns,0.075995
dpe_quad,max_delays_ns,17.4074
dpe_quad,period_ns,7.4074
dpe_quad,power_mw,7.91885
dpe_quad,setup_slack_ns,0.358255
dpe_quad,synth_cells,19957
dpe_quad,timed_endpoints,15656
dpe_quad,wire_length_um,1.08046e+06
dpe_top,bench_busy_stop_cycles,1026
dpe_top,bench_event_interval_cycles,2
dpe_top,bench_restart_cycles,9
dpe_top,bench_stop_cycles,1
dpe_top,bench_update_latency_cycles,14
dpe_top,cell_area_um2,316945
dpe_top,core_area_um2,9.88186e+06
dpe_top,die_area_um2,1.00222e+07
dpe_top,excepted_endpoints,6044
dpe_top,exceptions,20
dpe_top,hold_slack_ns,0.026359
dpe_top,max_delays_ns,17.4074
dpe_top,period_ns,7.4074
dpe_top,power_mw,44.3006
dpe_top,setup_slack_ns,0.072474
dpe_top,synth_cells,11190
dpe_top,timed_endpoints,17777
dpe_top,wire_length_um,1.27528e+06
