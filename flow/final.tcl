# Final views

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage_modes 14_eco

# Write the database, DEF and netlist before extraction, which drops the
# router's patches
write_db $run_dir/final.odb
write_def $run_dir/final.def
write_verilog $run_dir/final.v
puts "wrote $run_dir/final.odb, .def and .v"

# Extract the routed wires and time both corners on them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run_dir/final.spef
read_scene_spef $run_dir/final.spef
if {[info exists reread_after_parasitics] && $reread_after_parasitics} {
  reread_constraints
}
report_stage final
