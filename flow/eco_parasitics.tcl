# Parasitics for the ECO

source [file dirname [info script]]/setup.tcl
read_db $run_dir/13_fill.odb

# Extract in a session of its own, because extraction drops the router's
# patches from the database that the ECO goes on to edit
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run_dir/13_fill.spef
puts "wrote $run_dir/13_fill.spef"
