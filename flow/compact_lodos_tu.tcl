# Top settings of the compact derivative

# Targets held by check_floorplan.py
set utilization_limits {0.05 0.70}

# Placement
# The reset register leaves the north edge for the planned branch, and only
# the stages that sample rst_n stay there
set north_registers {u_reset.rst_n_sampled* u_reset.rst_n_delayed* u_east_merge.e_valid* u_east_merge.e_kind* u_east_merge.e_index*}

# Reset branch
# The reset register stands west of the slices midway between their rst_n
# pins, and feeds them through a held root and a leaf beside each pin
set reset_branch_register u_reset.reset_n*
set reset_branch_pin rst_n
set reset_branch_gap 2.0
set reset_branch_buffer BUFx12f_ASAP7_75t_L
set reset_branch_inverter INVx8_ASAP7_75t_L
set reset_branch_leaf BUFx4_ASAP7_75t_L
set reset_branch_rest BUFx8_ASAP7_75t_L

# Bumps
# The chip's bumps keep their pitch and their places from the block's
# south-west corner, so the compact die holds 24 VDD and 15 VSS bumps.
set bump_pitch 50.0
set bump_pad 16.0
set bump_layer M9

# Power grid
# M9 straps 4 um wide on a 10 um pitch, which divides the bump pitch, so
# every pad covers the same straps. The slices' centre column lies 20 um
# from the nearest VDD bumps, and VDD read 2.16% on the first placement
# with the base's mesh against 1.81% with this one (runs/compact.rst).
set mesh_layer_width(M9) 4.0
set mesh_layer_pitch(M9) 10.0

# The M6 straps in the channels keep at least 0.3 um from the slices' north
# and south edges. At the base's offset the strap at y 131.82 um overlapped
# slice 2's north edge, and detailed routing left a spacing fault at its
# corner (run K1).
set m6_strap_offset 4.55

# Routing
# The band kept back beside the slices' west edges is 2 um wide. At 4 um it
# took the tracks just west of it too, where the compact's crossings turn
# into slice 2's pins, and global routing ended 13 tracks over there (run
# K2), against 1 at 2 um.
set crossing_band_um 2

# Hold repair
# The largest gap between the repair's estimate at global route and the
# sign-off's extraction over the compact top's endpoints within 30 ps
# (13.5 ps on run K3, at a reset register's scan input)
set hold_margin 13.5

# Memory clocks
# A memory's clock buffer is fed only from a point whose extra load keeps
# the registers' and the slices' mean arrivals within 5 ps of their balance.
# The best feeds for the aim lay on the net that drives the registers' root,
# and their 340 um of wire clocked every register of the top 84 ps late
# (run K4).
set memory_feed_tree_shift_ps 5

# Slice clocks
# The slices are aimed 24 ps ahead of the top's registers. Aimed 6 ps ahead
# by their views, flat timing put their registers 18 ps after the top's on
# average at both corners (run K6), and the output registers of the east
# link then missed the port clock window.
set clock_block_lead_ps 24

# Port registers behind a clock gate
# The compact's gates stay fed at the registers' mean; the lead of the final
# revision's settings is laid out in the final revision's top only.
set clock_port_gate_max_lead_ps 0
