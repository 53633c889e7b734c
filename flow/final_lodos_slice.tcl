# Slice settings of the final revision and its grade

# Hold repair
# Hold is repaired in modes func and shift together, at global route to the
# largest gap measured there between the repair's estimate and the sign-off's
# extraction, and on the routed extraction to a small target that covers the
# gap between the flow's extraction and the sign-off's. The clock tree stage
# adds no hold delay, since its estimate is the least reliable. The
# register file's pins keep an extra margin, because its Liberty is typical
# only.
set repair_modes {func shift}
set cts_hold_repair 0
set hold_margin 12
set hold_buffer_cell BUFx2_ASAP7_75t_R
set routed_hold_target_ps 3
set memory_hold_extra_ps 10
