# Top layout settings of the 1.1 GHz grade

# Crossings into the slices on the upper layers
set crossing_layers M6-M7
set crossing_min_um 40
set crossing_pins {err_* ctl_* scan_out*}

# The scan outputs of the slices run the height of the die to the north edge
set restrung_ports {scan_out[*]}

# The quantizer's error register and the sequencer's control registers feed
# all four slices alike, so they stay midway between them, out of the channel
# there
set broadcast_registers {u_quantizer.err_data* u_sequencer.ctl_*}
set broadcast_reach 8
set broadcast_height 20
set broadcast_gap 16
