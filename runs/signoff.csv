name,figure,value
wps_port,bench_grant_latency_ps,8897
wps_port,bench_snapshot_cycles,184
wps_port,cell_area_um2,3514.52
wps_port,core_area_um2,6956.41
wps_port,die_area_um2,7138.83
wps_port,excepted_endpoints,118
wps_port,exceptions,10
wps_port,hold_slack_ns,0.007862
wps_port,max_delays_ns,1.111
wps_port,period_ns,1.111
wps_port,power_mw,17.4205
wps_port,setup_slack_ns,0.018549
wps_port,synth_cells,20822
wps_port,timed_endpoints,19598
wps_port,wire_length_um,171905
wps_top,bench_grant_latency_ps,8897
wps_top,bench_snapshot_cycles,184
wps_top,cell_area_um2,4507.8
wps_top,core_area_um2,114687
wps_top,die_area_um2,117762
wps_top,excepted_endpoints,178
wps_top,exceptions,10
wps_top,hold_slack_ns,-0.25382
wps_top,max_delays_ns,1.111
wps_top,period_ns,1.111
wps_top,power_mw,242.652
wps_top,setup_slack_ns,-0.048092
wps_top,synth_cells,23574
wps_top,timed_endpoints,27658
wps_top,wire_length_um,777110
