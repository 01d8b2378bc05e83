name,figure,value
wrp,bench_cycles,35050
wrp,bench_pixels_per_lane_cycle,0.9349
wrp,cell_area_um2,10546.4
wrp,core_area_um2,22771
wrp,die_area_um2,23441.1
wrp,excepted_endpoints,2730
wrp,exceptions,22
wrp,hold_slack_ns,0.010898
wrp,max_delays_ns,3
wrp,period_ns,1
wrp,power_mw,59.618
wrp,setup_slack_ns,0.015565
wrp,standard_cell_power_mw,22.7936
wrp,synth_cells,72361
wrp,timed_endpoints,39456
wrp,wire_length_um,561741
