name,figure,value
dpe_quad,bench_busy_stop_cycles,1026
dpe_quad,bench_event_interval_cycles,2
dpe_quad,bench_restart_cycles,9
dpe_quad,bench_stop_cycles,1
dpe_quad,bench_update_latency_cycles,14
dpe_quad,cell_area_um2,423581
dpe_quad,core_area_um2,1.41684e+06
dpe_quad,die_area_um2,1.44756e+06
dpe_quad,excepted_endpoints,1642
dpe_quad,exceptions,12
dpe_quad,hold_slack_ns,0.079621
dpe_quad,max_delays_ns,17.4074
dpe_quad,period_ns,7.4074
dpe_quad,power_mw,10.6405
dpe_quad,setup_slack_ns,0.28863
dpe_quad,synth_cells,21782
dpe_quad,timed_endpoints,15584
dpe_quad,wire_length_um,1.13354e+06
dpe_top,bench_busy_stop_cycles,1026
dpe_top,bench_event_interval_cycles,2
dpe_top,bench_restart_cycles,9
dpe_top,bench_stop_cycles,1
dpe_top,bench_update_latency_cycles,14
dpe_top,cell_area_um2,314149
dpe_top,core_area_um2,9.88186e+06
dpe_top,die_area_um2,1.00222e+07
dpe_top,excepted_endpoints,6044
dpe_top,exceptions,20
dpe_top,hold_slack_ns,0.110479
dpe_top,max_delays_ns,17.4074
dpe_top,period_ns,7.4074
dpe_top,power_mw,57.4085
dpe_top,setup_slack_ns,0.414313
dpe_top,synth_cells,10510
dpe_top,timed_endpoints,17775
dpe_top,wire_length_um,1.5146e+06
