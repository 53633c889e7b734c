# Top settings of the final revision and its grade

# Hold repair
# As in the slice, with the top's own gap at global route, the largest of
# the builds measured: 7.7 ps in release 1.2, 15.2 ps on trial top P5 at a
# spare flop's scan input and 19.8 ps on P8 at a sequencer register's.
set repair_modes {func shift}
set reread_after_parasitics 1
set cts_hold_repair 0
set hold_margin 20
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

# Repair
# Repair works to the limits of slew, capacitance and fanout alone. Its
# noise repair put 1,460 buffers at global route into nets to the slices and
# memories whose worst slew was 99 ps against limits of 320 ps, and cut 478
# long wires at placement. The sign-off times no crosstalk.
set noise_repair 0

# Crossings
# The nets between the top's registers and the slices' pins that span 40 um
# or more run on M5 to M7. Where all their loads are slice pins, the driver
# is sized for half of the loads' slew limit on the placement estimate and
# held until global route, in place of the four or five INVx1 and INVx2
# cells that repair strung along each such wire. Global routing keeps back
# more of M5 to M7 within 4 um of the slices' west edges, where these trunks
# crowded beside the pins and the first pass of detailed routing found
# 19,821 faults.
set crossing_layers M5-M7
set crossing_min_um 40
set crossing_pins {smp_* err_* ctl_* tap_* rst_n scan_out*}
set crossing_slew_share 0.5
set crossing_band_um 4
set crossing_band_adjustments {M5 0.6 M6 0.3 M7 0.6}

# The quantizer's error register feeds all four slices alike, so it stays
# midway between them, as in the grade. Spread along the west strip, each
# bit's net spanned about 286 um, and the strong drivers of many of them
# still needed repair's buffers.
set broadcast_registers {u_quantizer.err_data*}
set broadcast_reach 8
set broadcast_height 20
set broadcast_gap 16

# Port registers behind a clock gate
# A gate whose port registers the tree clocks far from the registers' mean
# is fed from the point of the ungated tree that brings them closest to it.
set clock_port_gates 1

# The ingress beat registers behind their gate take every west data input,
# with a minimum input delay of 0 ps from the registers' mean, and feed
# registers and memories with hold slack to spare. Their gate is fed so that
# the group is clocked ahead of where the tree put it, by the lead that
# leaves repair the fewest hold buffers on the paths into and out of the
# group, counted to the hold margin, each buffer taken as the hold buffer's
# delay in a string at the fast corner (11.3 to 11.9 ps in release 1.6's
# final top). Behind the gate that the tree chose, the group came out 11.5 ps
# after the registers' mean at the fast corner, and 551 of release 1.6's
# 937 hold buffers stood on the w_data inputs into it.
set clock_port_gate_max_lead_ps 40
set clock_port_gate_buffer_ps 11.5
