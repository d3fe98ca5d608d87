name,figure,value
rct_slice,bench_crossing_cycles,28
rct_slice,bench_cycles,5440
rct_slice,bench_latency_cycles,48
rct_slice,cell_area_um2,11690.4
rct_slice,core_area_um2,32400.6
rct_slice,die_area_um2,35802.2
rct_slice,die_aspect_ratio,2.02886
rct_slice,excepted_endpoints,24
rct_slice,exceptions,8
rct_slice,hold_slack_ns,-0.016367
rct_slice,latency_spread_cycles,0
rct_slice,max_delays_ns,3.76471
rct_slice,period_ns,0.941176
rct_slice,power_mw,126.976
rct_slice,setup_slack_ns,0.006675
rct_slice,synth_cells,67302
rct_slice,timed_endpoints,45048
rct_slice,wire_length_um,825340
