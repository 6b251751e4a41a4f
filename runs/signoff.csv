name,figure,value
d2d_slice,cell_area_um2,12572.2
d2d_slice,core_area_um2,17204.5
d2d_slice,die_area_um2,17797.2
d2d_slice,excepted_endpoints,11920
d2d_slice,exceptions,12
d2d_slice,hold_slack_ns,0.008887
d2d_slice,max_delays_ns,2.909
d2d_slice,period_ns,0.709
d2d_slice,power_mw,32.6478
d2d_slice,setup_slack_ns,0.037306
d2d_slice,synth_cells,62567
d2d_slice,timed_endpoints,76829
d2d_slice,wire_length_um,463569
