# Top settings of the final revision and its grade

# Hold repair
# As in the slice, with the top's own measured gap at global route.
set repair_modes {func shift}
set reread_after_parasitics 1
set cts_hold_repair 0
set hold_margin 8
set hold_buffer_cell BUFx2_ASAP7_75t_R
set routed_hold_target_ps 5
set memory_hold_extra_ps 10

# Placement
# Timing-driven placement leaves the netlist alone. Its buffers were laid on
# nets of a rough placement and stayed, 3,069 of them in release 1.2's top.
# Repair buffers the placed nets instead.
set placement_keeps_netlist 1

# Memory clocks
# Each memory's clock buffer is fed from the point of the tree that lands it
# ahead of the registers by half the difference of its hold slacks out and in,
# at most 60 ps and within its setup slack.
set memory_clock_from_slack 1
set memory_clock_max_shift_ps 60

# Slice clocks
# The slices are balanced on their registers' mean, which their views give
# beside the Liberty, since the memories clocked ahead widen the views' own
# clock tree paths.
set block_clock_from_registers 1
