name,figure,value
dpr,bench_correction_ns,89771
dpr,bench_lanes,12
dpr,bench_site_end_ns,671751
dpr,bench_site_start_ns,467963
dpr,bench_surface_cycles,6961
dpr,cell_area_um2,537973
dpr,core_area_um2,2.99055e+06
dpr,die_area_um2,3.0666e+06
dpr,excepted_endpoints,2572
dpr,exceptions,13
dpr,hold_slack_ns,0.09791
dpr,max_delays_ns,54
dpr,period_ns,12.5
dpr,power_mw,77.7986
dpr,setup_slack_ns,-0.073603
dpr,surface_lane_cycles,83532
dpr,synth_cells,51055
dpr,timed_endpoints,44152
dpr,wire_length_um,2.31683e+06
