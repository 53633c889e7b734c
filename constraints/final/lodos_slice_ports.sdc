# Lodos-TU slice, final revision, derates and ports

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the typical-only register file
# Its Liberty has no slow or fast view, so its own delays take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Group the ports by interface
set west_inputs [get_ports {smp_* err_* ctl_*}]
set east_outputs [get_ports {tap_*}]
set test_inputs [get_ports {rst_n scan_en scan_in*}]
set test_outputs [get_ports {scan_out*}]

# Drivers and loads on the top's side
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $west_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $test_inputs
set_load 4 $east_outputs
set_load 4 $test_outputs

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West inputs
# Each crossing is register to register, and the top's side of it takes 600 ps.
set_input_delay {*}$outside -max 600 $west_inputs

# East outputs
set_output_delay {*}$outside -max 600 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# Reset and scan
set_input_delay {*}$outside -max 600 $test_inputs
set_output_delay {*}$outside -max 600 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# Input minimums from the top's earliest arrival
# Each input's minimum is the top's earliest arrival at that slice pin, measured in the flat timing of a routed
# top and less a margin, so the slice adds no hold delay that the top's path already has. The project's flat
# timing check fails when the top's arrival falls below it. scan_en is held by case analysis in both modes.
source [file join [file dirname [info script]] lodos_slice_input_min.sdc]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
