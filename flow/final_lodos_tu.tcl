# Top settings of the final revision and its grade

# Hold repair
# As in the slice: modes func and shift together, at global route to the
# measured gap and on the routed extraction to a small target.
set repair_modes {func shift}
set cts_hold_repair 0
set hold_margin 12
set hold_buffer_cell BUFx2_ASAP7_75t_R
set routed_hold_target_ps 3
set memory_hold_extra_ps 10

# Placement
# Timing-driven placement leaves the netlist alone. Its buffers were laid on
# nets of a rough placement and stayed, 3,069 of them in release 1.2's top.
# Repair buffers the placed nets instead.
set placement_keeps_netlist 1

# Repair
# Repair works to the limits of slew, capacitance and fanout alone. Its
# noise cures put 1,460 buffers at global route into nets to the slices and
# memories whose worst slew was 99 ps against limits of 320 ps, and cut 478
# long wires at placement. The sign-off times no crosstalk.
set noise_repair 0
