# Router hooks

# Lay the given nets on a range of routing layers, such as M6-M7. The router
# keeps new buffers on these nets to the same range.
proc lay_nets_on {layers nets} {
  set_net_routing -layers $layers $nets
}
