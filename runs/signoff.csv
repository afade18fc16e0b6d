name,figure,value
vd_tile,bench_latency_cycles,527
vd_tile,bench_sector_cycles,34278
vd_tile,cell_area_um2,2957.09
vd_tile,core_area_um2,4683.33
vd_tile,die_area_um2,4985.89
vd_tile,excepted_endpoints,0
vd_tile,exceptions,2
vd_tile,hold_slack_ns,0.009012
vd_tile,period_ns,1.25
vd_tile,power_mw,5.93928
vd_tile,setup_slack_ns,0.001507
vd_tile,synth_cells,22596
vd_tile,timed_endpoints,6430
vd_tile,wire_length_um,114046
vd_top,bench_latency_cycles,527
vd_top,bench_sector_cycles,34278
vd_top,cell_area_um2,3526.44
vd_top,core_area_um2,61457.9
vd_top,die_area_um2,63781.6
vd_top,excepted_endpoints,1068
vd_top,exceptions,17
vd_top,hold_slack_ns,0.00915
vd_top,max_delays_ns,11.25
vd_top,period_ns,1.25
vd_top,power_mw,122.036
vd_top,setup_slack_ns,0.084072
vd_top,synth_cells,21053
vd_top,timed_endpoints,21970
vd_top,wire_length_um,478253
