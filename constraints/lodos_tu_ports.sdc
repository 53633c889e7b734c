# Lodos-TU top, derates and ports

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the typical-only register file
# Its Liberty has no slow or fast view, so its own delays take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Group the ports by edge
set west_inputs [get_ports {w_valid w_data*}]
set west_outputs [get_ports {w_ready}]
set east_outputs [get_ports {e_*}]
set north_inputs [get_ports {rst_n scan_en scan_in*}]
set north_outputs [get_ports {scan_out*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $west_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $north_inputs
set_load 4 $west_outputs
set_load 4 $north_outputs
set_load 6 $east_outputs

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West link
set_input_delay {*}$outside -max 400 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 400 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# East link
# The FIR's tap registers sit farther off, so the east outputs leave them 450 ps.
set_output_delay {*}$outside -max 450 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# North reset and test pins
set_input_delay {*}$outside -max 500 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 500 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs
