name,figure,value
d2d_slice,cell_area_um2,12572.2
d2d_slice,core_area_um2,17204.5
d2d_slice,die_area_um2,17797.2
d2d_slice,excepted_endpoints,11920
d2d_slice,exceptions,12
d2d_slice,hold_slack_ns,0.008887
d2d_slice,max_delays_ns,4.309
d2d_slice,period_ns,0.709
d2d_slice,power_mw,32.6478
d2d_slice,setup_slack_ns,0.037306
d2d_slice,synth_cells,62567
d2d_slice,timed_endpoints,76829
d2d_slice,wire_length_um,463569
hackberry_d2d,bench_flits_per_kslot,996
hackberry_d2d,bench_rate_after_held_acks_per_kslot,996
hackberry_d2d,bench_recovered_flits_per_kslot,996
hackberry_d2d,bench_rx_latency_ps,8516
hackberry_d2d,bench_rx_latency_spread_ps,278
hackberry_d2d,cell_area_um2,15067.7
hackberry_d2d,core_area_um2,107684
hackberry_d2d,die_area_um2,107684
hackberry_d2d,excepted_endpoints,1342
hackberry_d2d,exceptions,10
hackberry_d2d,hold_slack_ns,0.008794
hackberry_d2d,max_delays_ns,3.109
hackberry_d2d,period_ns,0.709
hackberry_d2d,power_mw,266.525
hackberry_d2d,setup_slack_ns,0.015689
hackberry_d2d,synth_cells,46525
hackberry_d2d,timed_endpoints,121651
hackberry_d2d,wire_length_um,895289
