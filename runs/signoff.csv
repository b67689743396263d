name,figure,value
dpr,bench_correction_ns,89771
dpr,bench_lanes,12
dpr,bench_site_end_ns,671751
dpr,bench_site_start_ns,467963
dpr,bench_surface_cycles,6961
dpr,cell_area_um2,528875
dpr,core_area_um2,2.98984e+06
dpr,die_area_um2,3.06588e+06
dpr,excepted_endpoints,2579
dpr,exceptions,11
dpr,hold_slack_ns,0.126435
dpr,max_delays_ns,52.5
dpr,period_ns,12.5
dpr,power_mw,76.5914
dpr,setup_slack_ns,0.035747
dpr,surface_lane_cycles,83532
dpr,synth_cells,51214
dpr,timed_endpoints,44095
dpr,wire_length_um,2.34697e+06
