name,figure,value
rct_slice,bench_crossing_cycles,28
rct_slice,bench_cycles,5440
rct_slice,bench_latency_cycles,48
rct_slice,cell_area_um2,11732.3
rct_slice,core_area_um2,32400.6
rct_slice,die_area_um2,35802.2
rct_slice,die_aspect_ratio,2.02886
rct_slice,excepted_endpoints,24
rct_slice,exceptions,8
rct_slice,hold_slack_ns,0.006941
rct_slice,latency_spread_cycles,0
rct_slice,max_delays_ns,3.76471
rct_slice,period_ns,0.941176
rct_slice,power_mw,127.418
rct_slice,setup_slack_ns,0.005713
rct_slice,synth_cells,68173
rct_slice,timed_endpoints,45584
rct_slice,wire_length_um,817960
