name,figure,value
d2d_slice,cell_area_um2,12376.8
d2d_slice,core_area_um2,15431.5
d2d_slice,die_area_um2,15989
d2d_slice,excepted_endpoints,11920
d2d_slice,exceptions,12
d2d_slice,hold_slack_ns,0.009362
d2d_slice,max_delays_ns,2.909
d2d_slice,period_ns,0.709
d2d_slice,power_mw,31.883
d2d_slice,setup_slack_ns,0.008074
d2d_slice,synth_cells,62001
d2d_slice,timed_endpoints,76829
d2d_slice,wire_length_um,440010
