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
