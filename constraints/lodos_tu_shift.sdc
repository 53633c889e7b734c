# Lodos-TU top, scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# scan_en is held high in this mode, so only the chains and the open clock gates are timed.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] lodos_tu_ports.sdc]
