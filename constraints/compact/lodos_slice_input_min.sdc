# Lodos-TU compact slice input minimums, first trial

# Take 0 ps on every input until the compact's own trial tops are measured
set_input_delay {*}$outside -min 0 [get_ports {smp_* err_* ctl_* rst_n scan_in*}]
