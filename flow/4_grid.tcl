# Power grid

source [file dirname [info script]]/setup.tcl
load_stage 3_pins

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

source $flow_dir/grid_$level.tcl
pdngen

save_stage 4_grid
