name,figure,value
mtt_slice,bench_cycles,8723
mtt_slice,bench_fill_race_request_rate,0.9752
mtt_slice,bench_fill_request_rate,0.982
mtt_slice,bench_hit_latency_cycles,16
mtt_slice,bench_request_rate,1
mtt_slice,bench_segment_rate,1
mtt_slice,bench_window_end_ns,8287.5
mtt_slice,bench_window_start_ns,6287.5
mtt_slice,cell_area_um2,3659.04
mtt_slice,core_area_um2,33312.7
mtt_slice,die_area_um2,34250.8
mtt_slice,excepted_endpoints,0
mtt_slice,exceptions,3
mtt_slice,hold_slack_ns,0.008609
mtt_slice,period_ns,1
mtt_slice,power_mw,58.2945
mtt_slice,setup_slack_ns,0.002224
mtt_slice,synth_cells,20836
mtt_slice,timed_endpoints,19924
mtt_slice,wire_length_um,388788
mtt_top,bench_cycles,8723
mtt_top,bench_fill_race_request_rate,0.9752
mtt_top,bench_fill_request_rate,0.982
mtt_top,bench_hit_latency_cycles,16
mtt_top,bench_request_rate,1
mtt_top,bench_segment_rate,1
mtt_top,bench_window_end_ns,8287.5
mtt_top,bench_window_start_ns,6287.5
mtt_top,cell_area_um2,9688.56
mtt_top,core_area_um2,227260
mtt_top,die_area_um2,236087
mtt_top,excepted_endpoints,1121
mtt_top,exceptions,14
mtt_top,hold_slack_ns,0.002597
mtt_top,max_delays_ns,1
mtt_top,period_ns,1
mtt_top,power_mw,308.768
mtt_top,setup_slack_ns,0.006785
mtt_top,synth_cells,35367
mtt_top,timed_endpoints,57068
mtt_top,wire_length_um,1.47269e+06
