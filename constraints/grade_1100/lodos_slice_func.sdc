# Lodos-TU slice, 1.1 GHz grade, functional mode

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# scan_en is held low in this mode, so scan multiplexers and the clock gates' test inputs pass no path.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lodos_slice_ports.sdc]
