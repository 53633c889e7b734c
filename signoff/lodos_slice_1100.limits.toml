# Lodos-TU slice, 1.1 GHz grade: the specification's limits
kind = "block"
kit = "asap7"

# Planned size: twice the estimate of 26,000 cells
cells = 52000

# Core clock in each mode: 1.1 GHz in func, 100 MHz in shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The slice's share of the 3% static IR drop
[limits]
ir_drop_pct = 0.6

# Slice layers
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline of the 1.0 GHz grade, unchanged: 148.392 um by 62.1 um
[[goal]]
figure = "die_area_um2"
max = 9216
