# Lodos-TU compact top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice the estimate of 13,000 cells
cells = 26000

# Core clock in each mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# North-edge reset and test pins
[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# West link
[[timing.port]]
name = "w_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# East link to the FIR's tap registers
[[timing.port]]
name = "e_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.45]
load_ff = 6.0

# Clock port
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

# The top's share of the 3% static IR drop
[limits]
ir_drop_pct = 2.4

# Top layers: signals up to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Latency from the last west beat to the first east write, at most 13 cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 13

# The latency is the same in every run
[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Sustained rate: one snapshot every 96 cycles
[[goal]]
figure = "bench_snapshot_interval_cycles"
max = 96

# Outline of the compact 1:1.6 die that holds four slices of at most 7,990 um2: about 171 um by 274 um at most
[[goal]]
figure = "die_area_um2"
max = 46900
