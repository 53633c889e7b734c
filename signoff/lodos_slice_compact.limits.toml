# Lodos-TU compact slice: the specification's limits
kind = "block"
kit = "asap7"

# Planned size: twice the estimate of 26,000 cells
cells = 52000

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

# The slice's share of the 3% static IR drop
[limits]
ir_drop_pct = 0.6

# Slice layers
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline of the compact derivative at 65% starting utilization: about 137.5 um by 57.51 um (205 rows), with 1% over the estimate
[[goal]]
figure = "die_area_um2"
max = 7990
