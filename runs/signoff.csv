name,figure,value
dpr,bench_correction_ns,89771
dpr,bench_lanes,12
dpr,bench_site_end_ns,671751
dpr,bench_site_start_ns,467963
dpr,bench_surface_cycles,6961
dpr,cell_area_um2,533191
dpr,core_area_um2,2.98628e+06
dpr,die_area_um2,3.06227e+06
dpr,excepted_endpoints,2572
dpr,exceptions,13
dpr,hold_slack_ns,0.115627
dpr,max_delays_ns,54
dpr,period_ns,12.5
dpr,power_mw,77.0415
dpr,setup_slack_ns,0.065345
dpr,surface_lane_cycles,83532
dpr,synth_cells,50021
dpr,timed_endpoints,44138
dpr,wire_length_um,2.35215e+06
