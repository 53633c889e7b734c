# Slice spare cells

# About 2% of the slice's 26,025 placed cells of release 1.1, on a grid over the logic
set spare_layout grid
set spare_target_cells 520
set spare_grid_pitch 20
set spare_extra {}
set spare_tie_loads 24
set spare_run_um 6.0
