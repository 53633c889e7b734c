name,figure,value
lodos_slice,bench_latency_cycles,11
lodos_slice,bench_snapshot_interval_cycles,96
lodos_slice,cell_area_um2,3617.11
lodos_slice,core_area_um2,8765.15
lodos_slice,die_area_um2,9215.14
lodos_slice,excepted_endpoints,0
lodos_slice,exceptions,2
lodos_slice,hold_slack_ns,0.015657
lodos_slice,period_ns,1
lodos_slice,power_mw,47.3553
lodos_slice,setup_slack_ns,0.045947
lodos_slice,synth_cells,19025
lodos_slice,timed_endpoints,18336
lodos_slice,wire_length_um,157347
lodos_slice_leak,bench_latency_cycles,11
lodos_slice_leak,bench_snapshot_interval_cycles,96
lodos_slice_leak,cell_area_um2,3886.07
lodos_slice_leak,core_area_um2,8765.15
lodos_slice_leak,die_area_um2,9215.14
lodos_slice_leak,excepted_endpoints,0
lodos_slice_leak,exceptions,2
lodos_slice_leak,hold_slack_ns,0.017203
lodos_slice_leak,period_ns,1
lodos_slice_leak,power_mw,48.1522
lodos_slice_leak,setup_slack_ns,0.048779
lodos_slice_leak,synth_cells,20312
lodos_slice_leak,timed_endpoints,19076
lodos_slice_leak,wire_length_um,166284
lodos_tu,bench_latency_cycles,11
lodos_tu,bench_snapshot_interval_cycles,96
lodos_tu,cell_area_um2,1648.47
lodos_tu,core_area_um2,51128
lodos_tu,die_area_um2,52137.2
lodos_tu,excepted_endpoints,0
lodos_tu,exceptions,2
lodos_tu,hold_slack_ns,0.016628
lodos_tu,latency_spread_cycles,0
lodos_tu,period_ns,1
lodos_tu,power_mw,216.772
lodos_tu,setup_slack_ns,0.033515
lodos_tu,synth_cells,5228
lodos_tu,timed_endpoints,11066
lodos_tu,wire_length_um,137319
lodos_tu_leak,bench_latency_cycles,11
lodos_tu_leak,bench_snapshot_interval_cycles,96
lodos_tu_leak,cell_area_um2,1672.01
lodos_tu_leak,core_area_um2,51128
lodos_tu_leak,die_area_um2,52137.2
lodos_tu_leak,excepted_endpoints,0
lodos_tu_leak,exceptions,2
lodos_tu_leak,hold_slack_ns,0.012873
lodos_tu_leak,latency_spread_cycles,0
lodos_tu_leak,period_ns,1
lodos_tu_leak,power_mw,219.858
lodos_tu_leak,setup_slack_ns,0.026095
lodos_tu_leak,synth_cells,5269
lodos_tu_leak,timed_endpoints,11146
lodos_tu_leak,wire_length_um,140480
