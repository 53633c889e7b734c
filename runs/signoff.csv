name,figure,value
lodos_slice,bench_latency_cycles,11
lodos_slice,bench_snapshot_interval_cycles,96
lodos_slice,cell_area_um2,3633.69
lodos_slice,core_area_um2,8765.15
lodos_slice,die_area_um2,9215.14
lodos_slice,excepted_endpoints,0
lodos_slice,exceptions,2
lodos_slice,hold_slack_ns,0.015817
lodos_slice,period_ns,1
lodos_slice,power_mw,47.4127
lodos_slice,setup_slack_ns,0.039333
lodos_slice,synth_cells,19025
lodos_slice,timed_endpoints,18336
lodos_slice,wire_length_um,157757
lodos_slice_1100,bench_latency_cycles,11
lodos_slice_1100,bench_snapshot_interval_cycles,96
lodos_slice_1100,cell_area_um2,3796.54
lodos_slice_1100,core_area_um2,8765.15
lodos_slice_1100,die_area_um2,9215.14
lodos_slice_1100,excepted_endpoints,0
lodos_slice_1100,exceptions,2
lodos_slice_1100,hold_slack_ns,0.010289
lodos_slice_1100,period_ns,0.909
lodos_slice_1100,power_mw,52.8676
lodos_slice_1100,setup_slack_ns,0.035863
lodos_slice_1100,synth_cells,20312
lodos_slice_1100,timed_endpoints,19076
lodos_slice_1100,wire_length_um,190641
lodos_slice_leak,bench_latency_cycles,11
lodos_slice_leak,bench_snapshot_interval_cycles,96
lodos_slice_leak,cell_area_um2,3895.78
lodos_slice_leak,core_area_um2,8765.15
lodos_slice_leak,die_area_um2,9215.14
lodos_slice_leak,excepted_endpoints,0
lodos_slice_leak,exceptions,2
lodos_slice_leak,hold_slack_ns,0.017666
lodos_slice_leak,period_ns,1
lodos_slice_leak,power_mw,48.1712
lodos_slice_leak,setup_slack_ns,0.027773
lodos_slice_leak,synth_cells,20312
lodos_slice_leak,timed_endpoints,19076
lodos_slice_leak,wire_length_um,166476
lodos_tu,bench_latency_cycles,11
lodos_tu,bench_snapshot_interval_cycles,96
lodos_tu,cell_area_um2,1600.69
lodos_tu,core_area_um2,51128
lodos_tu,die_area_um2,52137.2
lodos_tu,excepted_endpoints,0
lodos_tu,exceptions,2
lodos_tu,hold_slack_ns,0.01331
lodos_tu,latency_spread_cycles,0
lodos_tu,period_ns,1
lodos_tu,power_mw,216.871
lodos_tu,setup_slack_ns,0.07996
lodos_tu,synth_cells,5228
lodos_tu,timed_endpoints,11066
lodos_tu,wire_length_um,131454
lodos_tu_1100,bench_latency_cycles,11
lodos_tu_1100,bench_snapshot_interval_cycles,96
lodos_tu_1100,cell_area_um2,1628.43
lodos_tu_1100,core_area_um2,51128
lodos_tu_1100,die_area_um2,52137.2
lodos_tu_1100,excepted_endpoints,16
lodos_tu_1100,exceptions,3
lodos_tu_1100,hold_slack_ns,0.016152
lodos_tu_1100,latency_spread_cycles,0
lodos_tu_1100,period_ns,0.909
lodos_tu_1100,power_mw,241.479
lodos_tu_1100,setup_slack_ns,0.061032
lodos_tu_1100,synth_cells,5269
lodos_tu_1100,timed_endpoints,11130
lodos_tu_1100,wire_length_um,145248
lodos_tu_leak,bench_latency_cycles,11
lodos_tu_leak,bench_snapshot_interval_cycles,96
lodos_tu_leak,cell_area_um2,1665.49
lodos_tu_leak,core_area_um2,51128
lodos_tu_leak,die_area_um2,52137.2
lodos_tu_leak,excepted_endpoints,0
lodos_tu_leak,exceptions,2
lodos_tu_leak,hold_slack_ns,0.013324
lodos_tu_leak,latency_spread_cycles,0
lodos_tu_leak,period_ns,1
lodos_tu_leak,power_mw,220
lodos_tu_leak,setup_slack_ns,0.058803
lodos_tu_leak,synth_cells,5269
lodos_tu_leak,timed_endpoints,11146
lodos_tu_leak,wire_length_um,140394
