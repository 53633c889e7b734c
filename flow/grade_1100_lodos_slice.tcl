# Slice layout settings of the 1.1 GHz grade

# Timing repair
# The correlators' gradient cones met 909 ps at global route with only a few
# ps in hand (run G0), and the routed slice of release 1.0 read 7 ps worse
# than its estimate there, so repair aims further.
set setup_margin 30

# Hold repair
# The grade slice's own gap at global route, the largest of the builds
# measured: 11.9 ps in release 1.2 and 12.6 ps on trial slice P8
set hold_margin 13

# Error bank's input registers
# The last lane of the active register and the staged lanes take err_data
# straight from the pins, which lie 21 to 35 um up the west edge. They end
# the top's worst crossing, so they stay in a box beside the pins and the
# fan-out to the correlators is left to repair. Placed freely they stood
# about 100 um from their pins.
set register_boxes {
  error_inputs {1.08 8.0 14.0 48.0} {{u_error_bank.active\[4\]*} {u_error_bank.g_staged*}}
}
