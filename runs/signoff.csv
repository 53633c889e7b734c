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
lodos_slice_1100,cell_area_um2,3770.24
lodos_slice_1100,core_area_um2,8765.15
lodos_slice_1100,die_area_um2,9215.14
lodos_slice_1100,excepted_endpoints,0
lodos_slice_1100,exceptions,2
lodos_slice_1100,hold_slack_ns,0.006122
lodos_slice_1100,period_ns,0.909
lodos_slice_1100,power_mw,53.0489
lodos_slice_1100,setup_slack_ns,0.016268
lodos_slice_1100,synth_cells,20312
lodos_slice_1100,timed_endpoints,19104
lodos_slice_1100,wire_length_um,186174
lodos_slice_compact,bench_latency_cycles,11
lodos_slice_compact,bench_snapshot_interval_cycles,96
lodos_slice_compact,cell_area_um2,3748.96
lodos_slice_compact,core_area_um2,7502.14
lodos_slice_compact,die_area_um2,7919.13
lodos_slice_compact,excepted_endpoints,0
lodos_slice_compact,exceptions,2
lodos_slice_compact,hold_slack_ns,0.009193
lodos_slice_compact,period_ns,1
lodos_slice_compact,power_mw,47.8551
lodos_slice_compact,setup_slack_ns,0.034913
lodos_slice_compact,synth_cells,20312
lodos_slice_compact,timed_endpoints,19106
lodos_slice_compact,wire_length_um,159262
lodos_slice_leak,bench_latency_cycles,11
lodos_slice_leak,bench_snapshot_interval_cycles,96
lodos_slice_leak,cell_area_um2,3765.21
lodos_slice_leak,core_area_um2,8765.15
lodos_slice_leak,die_area_um2,9215.14
lodos_slice_leak,excepted_endpoints,0
lodos_slice_leak,exceptions,2
lodos_slice_leak,hold_slack_ns,0.011796
lodos_slice_leak,period_ns,1
lodos_slice_leak,power_mw,47.7168
lodos_slice_leak,setup_slack_ns,0.042116
lodos_slice_leak,synth_cells,20312
lodos_slice_leak,timed_endpoints,19104
lodos_slice_leak,wire_length_um,162767
lodos_tu,bench_latency_cycles,11
lodos_tu,bench_snapshot_interval_cycles,96
lodos_tu,cell_area_um2,1644.9
lodos_tu,core_area_um2,51128
lodos_tu,die_area_um2,52137.2
lodos_tu,excepted_endpoints,0
lodos_tu,exceptions,2
lodos_tu,hold_slack_ns,0.011599
lodos_tu,latency_spread_cycles,0
lodos_tu,period_ns,1
lodos_tu,power_mw,216.928
lodos_tu,setup_slack_ns,0.066599
lodos_tu,synth_cells,5223
lodos_tu,timed_endpoints,11066
lodos_tu,wire_length_um,136562
lodos_tu_1100,bench_latency_cycles,11
lodos_tu_1100,bench_snapshot_interval_cycles,96
lodos_tu_1100,cell_area_um2,1313.8
lodos_tu_1100,core_area_um2,51128
lodos_tu_1100,die_area_um2,52137.2
lodos_tu_1100,excepted_endpoints,16
lodos_tu_1100,exceptions,3
lodos_tu_1100,hold_slack_ns,0.012106
lodos_tu_1100,latency_spread_cycles,0
lodos_tu_1100,period_ns,0.909
lodos_tu_1100,power_mw,241.797
lodos_tu_1100,setup_slack_ns,0.067274
lodos_tu_1100,synth_cells,5267
lodos_tu_1100,timed_endpoints,11262
lodos_tu_1100,wire_length_um,137007
lodos_tu_1100_count,bench_latency_cycles,11
lodos_tu_1100_count,bench_snapshot_interval_cycles,96
lodos_tu_1100_count,cell_area_um2,1313.8
lodos_tu_1100_count,core_area_um2,51128
lodos_tu_1100_count,die_area_um2,52137.2
lodos_tu_1100_count,excepted_endpoints,16
lodos_tu_1100_count,exceptions,3
lodos_tu_1100_count,hold_slack_ns,0.01249
lodos_tu_1100_count,latency_spread_cycles,0
lodos_tu_1100_count,period_ns,0.909
lodos_tu_1100_count,power_mw,241.869
lodos_tu_1100_count,setup_slack_ns,0.066466
lodos_tu_1100_count,synth_cells,5403
lodos_tu_1100_count,timed_endpoints,11294
lodos_tu_1100_count,wire_length_um,154649
lodos_tu_1100_readback,bench_latency_cycles,11
lodos_tu_1100_readback,bench_snapshot_interval_cycles,96
lodos_tu_1100_readback,cell_area_um2,1313.8
lodos_tu_1100_readback,core_area_um2,51128
lodos_tu_1100_readback,die_area_um2,52137.2
lodos_tu_1100_readback,excepted_endpoints,16
lodos_tu_1100_readback,exceptions,3
lodos_tu_1100_readback,hold_slack_ns,0.012489
lodos_tu_1100_readback,latency_spread_cycles,0
lodos_tu_1100_readback,period_ns,0.909
lodos_tu_1100_readback,power_mw,241.831
lodos_tu_1100_readback,setup_slack_ns,0.066836
lodos_tu_1100_readback,synth_cells,5305
lodos_tu_1100_readback,timed_endpoints,11262
lodos_tu_1100_readback,wire_length_um,150155
lodos_tu_compact,bench_latency_cycles,11
lodos_tu_compact,bench_snapshot_interval_cycles,96
lodos_tu_compact,cell_area_um2,1275.56
lodos_tu_compact,core_area_um2,45211.1
lodos_tu_compact,die_area_um2,46160.4
lodos_tu_compact,excepted_endpoints,0
lodos_tu_compact,exceptions,2
lodos_tu_compact,hold_slack_ns,0.009948
lodos_tu_compact,latency_spread_cycles,0
lodos_tu_compact,period_ns,1
lodos_tu_compact,power_mw,218.334
lodos_tu_compact,setup_slack_ns,0.083543
lodos_tu_compact,synth_cells,5267
lodos_tu_compact,timed_endpoints,11274
lodos_tu_compact,wire_length_um,135167
lodos_tu_count,bench_latency_cycles,11
lodos_tu_count,bench_snapshot_interval_cycles,96
lodos_tu_count,cell_area_um2,1297.3
lodos_tu_count,core_area_um2,51128
lodos_tu_count,die_area_um2,52137.2
lodos_tu_count,excepted_endpoints,0
lodos_tu_count,exceptions,2
lodos_tu_count,hold_slack_ns,0.008178
lodos_tu_count,latency_spread_cycles,0
lodos_tu_count,period_ns,1
lodos_tu_count,power_mw,217.916
lodos_tu_count,setup_slack_ns,0.043523
lodos_tu_count,synth_cells,5403
lodos_tu_count,timed_endpoints,11310
lodos_tu_count,wire_length_um,160955
lodos_tu_leak,bench_latency_cycles,11
lodos_tu_leak,bench_snapshot_interval_cycles,96
lodos_tu_leak,cell_area_um2,1297.3
lodos_tu_leak,core_area_um2,51128
lodos_tu_leak,die_area_um2,52137.2
lodos_tu_leak,excepted_endpoints,0
lodos_tu_leak,exceptions,2
lodos_tu_leak,hold_slack_ns,0.008756
lodos_tu_leak,latency_spread_cycles,0
lodos_tu_leak,period_ns,1
lodos_tu_leak,power_mw,217.851
lodos_tu_leak,setup_slack_ns,0.045475
lodos_tu_leak,synth_cells,5267
lodos_tu_leak,timed_endpoints,11278
lodos_tu_leak,wire_length_um,143658
lodos_tu_readback,bench_latency_cycles,11
lodos_tu_readback,bench_snapshot_interval_cycles,96
lodos_tu_readback,cell_area_um2,1297.3
lodos_tu_readback,core_area_um2,51128
lodos_tu_readback,die_area_um2,52137.2
lodos_tu_readback,excepted_endpoints,0
lodos_tu_readback,exceptions,2
lodos_tu_readback,hold_slack_ns,0.008756
lodos_tu_readback,latency_spread_cycles,0
lodos_tu_readback,period_ns,1
lodos_tu_readback,power_mw,217.88
lodos_tu_readback,setup_slack_ns,0.045004
lodos_tu_readback,synth_cells,5305
lodos_tu_readback,timed_endpoints,11278
lodos_tu_readback,wire_length_um,156486
