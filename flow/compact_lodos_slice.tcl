# Slice settings of the compact derivative

# Floorplan
# 205 rows between the 1.08 um margins, a whole number of the top's rows
set die_height 57.51
set target_utilization 0.65

# Set once the first placement fixed the outline: 64.9% of the free area,
# spares apart (run K1)
set frozen_die_width 137.7

# Targets held by check_floorplan.py
set utilization_limits {0.63 0.67}

# Hold repair
# The largest gap between the repair's estimate at global route and the
# sign-off's extraction over the compact slice's endpoints within 30 ps
# (8.3 ps on run K3)
set hold_margin 8.5
