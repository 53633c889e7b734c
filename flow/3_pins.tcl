# Pin placement

source [file dirname [info script]]/setup.tcl
load_stage 2_macros

source $run_dir/pins.tcl

save_stage 3_pins
