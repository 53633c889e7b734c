# Slice settings of the final revision and its grade

# Hold repair
# Hold is repaired in modes func and shift together. At global route the
# margin is the largest gap measured there between the repair's estimate and
# the sign-off's extraction, over endpoints within 30 ps, and on the routed
# extraction the target covers the largest gap between the flow's extraction
# and the sign-off's (4.6 ps). The clock tree stage adds no hold delay, since
# its estimate is the least reliable. The register file's pins keep 10 ps
# more, because its Liberty is typical only. At global route the router's own
# hold repair shares a buffer among the registers behind one input pin, where
# the short-path procedure gave each register its own, 855 hold buffers
# against 1,367 on a trial slice.
set repair_modes {func shift}
set reread_after_parasitics 1
set cts_hold_repair 0
set hold_margin 12.5
set routed_hold_target_ps 5
set memory_hold_extra_ps 10

# Memory clocks
# Each memory's clock buffer is fed from the point of the tree that lands it
# ahead of the registers by half the difference of its hold slacks out and in,
# at most 60 ps and within its setup slack.
set memory_clock_from_slack 1
set memory_clock_max_shift_ps 60
