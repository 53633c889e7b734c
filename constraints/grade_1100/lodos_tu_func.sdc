# Lodos-TU top, 1.1 GHz grade, functional mode

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# scan_en is held low in this mode, so scan multiplexers and the clock gates' test inputs pass no path.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lodos_tu_ports.sdc]

# Scan inputs of the slices
# With scan_en low, a slice's scan_in pins feed only the SI inputs of scan flops that select D, so these paths
# carry no data in this mode and are excluded here. They stay timed in mode shift. The project's flat timing
# check in this mode proves that no path from a slice's scan_in pin reaches a register other than through
# such an SI input.
set_false_path -from [get_ports {scan_in[*]}] -through [get_pins {u_slice*/scan_in[*]}]
