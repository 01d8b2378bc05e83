name,figure,value
wrp,bench_cycles,35050
wrp,bench_pixels_per_lane_cycle,0.9349
wrp,cell_area_um2,10433.2
wrp,core_area_um2,22771
wrp,die_area_um2,23441.1
wrp,excepted_endpoints,2728
wrp,exceptions,22
wrp,hold_slack_ns,0.009838
wrp,max_delays_ns,3
wrp,period_ns,1
wrp,power_mw,59.2253
wrp,setup_slack_ns,0.021933
wrp,standard_cell_power_mw,22.4013
wrp,synth_cells,70208
wrp,timed_endpoints,39450
wrp,wire_length_um,552155
