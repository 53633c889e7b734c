# Router hooks

# Lay the given nets on a range of routing layers, such as M6-M7. The router
# keeps new buffers on these nets to the same range.
proc lay_nets_on {layers nets} {
  set_net_routing -layers $layers $nets
}

# Leave out the repairs that sharpen edges against coupling noise at the
# pins of blocks and macros and on long wires, which no slew limit asks for.
# Slew, capacitance and fanout repair stay.
proc skip_noise_repair {} {
  set_signoff_parts -noise_cures 0
}
