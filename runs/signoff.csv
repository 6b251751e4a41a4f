name,figure,value
d2d_slice,cell_area_um2,12493.4
d2d_slice,core_area_um2,17204.5
d2d_slice,die_area_um2,17797.2
d2d_slice,excepted_endpoints,11924
d2d_slice,exceptions,12
d2d_slice,hold_slack_ns,0.01073
d2d_slice,max_delays_ns,4.309
d2d_slice,period_ns,0.709
d2d_slice,power_mw,32.1526
d2d_slice,setup_slack_ns,0.020981
d2d_slice,synth_cells,61781
d2d_slice,timed_endpoints,76833
d2d_slice,wire_length_um,452365
hackberry_d2d,bench_flits_per_kslot,996
hackberry_d2d,bench_rate_after_held_acks_per_kslot,996
hackberry_d2d,bench_recovered_flits_per_kslot,996
hackberry_d2d,bench_rx_latency_ps,8516
hackberry_d2d,bench_rx_latency_spread_ps,315
hackberry_d2d,cell_area_um2,14268.4
hackberry_d2d,core_area_um2,107684
hackberry_d2d,die_area_um2,107684
hackberry_d2d,excepted_endpoints,1342
hackberry_d2d,exceptions,10
hackberry_d2d,hold_slack_ns,0.009084
hackberry_d2d,max_delays_ns,3.109
hackberry_d2d,period_ns,0.709
hackberry_d2d,power_mw,261.975
hackberry_d2d,setup_slack_ns,0.030543
hackberry_d2d,synth_cells,46525
hackberry_d2d,timed_endpoints,121651
hackberry_d2d,wire_length_um,844004
