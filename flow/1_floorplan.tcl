# Floorplan

source [file dirname [info script]]/setup.tcl

read_verilog $::env(NETLIST)
link_design $level

# Make die, core and rows from the sized outline
source $run_dir/outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $site

source $flow_dir/tracks.tcl

save_stage 1_floorplan
