# Filler cells

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 12_detail_route

# Fill every gap in the rows, so the wells and rails run on without a break
filler_placement $filler_cells
global_connect
check_placement

save_stage 13_fill
