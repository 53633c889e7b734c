# Slice abstract and timing view

source [file dirname [info script]]/setup.tcl
load_stage 9_detail_place
set_wire_values
estimate_parasitics -placement

# The top reads the placed slice through these two views
file mkdir $run_dir/abstract
write_abstract_lef -bloat_occupied_layers $run_dir/abstract/lodos_slice.lef
write_timing_model -library_name lodos_slice $run_dir/abstract/lodos_slice_placed.lib
