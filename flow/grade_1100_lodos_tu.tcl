# Top layout settings of the 1.1 GHz grade

# Scan outputs on the upper layers
# The slices' scan outputs leave their east edges and run the height of the
# die to the north edge. Repair strung them with a repeater every 30 to 40 um,
# and the bare wire on M6 and M7 behind the slice's own driver is faster. The
# error and control crossings on these layers as well left 2,193 faults after
# detailed routing (run T-M), so they keep the router's choice.
set crossing_layers M6-M7
set crossing_min_um 40
set crossing_pins {scan_out*}
set restrung_ports {scan_out[*]}

# The quantizer's error register feeds all four slices alike, so it stays
# midway between them, in two boxes beside the middle slices that leave the
# channel there to the wires that enter it
set broadcast_registers {u_quantizer.err_data*}
set broadcast_reach 8
set broadcast_height 20
set broadcast_gap 16

# Reset
# Only the register that samples rst_n stays at the north edge. The reset
# register behind it feeds every register of the die and both slices' rst_n
# pins, and its paths missed 909 ps from the edge.
set north_registers {u_reset.rst_n_sampled* u_east_merge.e_valid* u_east_merge.e_kind* u_east_merge.e_index*}

# Routing
# The grade's crossings other than the scan outputs keep the router's
# choice, so no band of the upper layers is kept back beside the slices.
# Laid on M5 to M7 as in the final revision, they saved 276 repair buffers,
# but the clock of the ingress registers in the west strip came 34 ps later
# and hold on the w_data inputs took 113 more buffers.
set crossing_band_adjustments {}

# Two nets that run down the west edge of a slice on M7 dropped to M6 side by
# side at the slice's corner, and detailed routing left five faults there
# (run R3). Global routing keeps a fifth of M6 back, in place of a tenth.
set routing_adjustments {M2 0.15 M3 0.1 M4 0.15 M5 0.1 M6 0.2 M7 0.1}

# Hold repair
# The grade top's own gap at global route: 13.9 ps at a spare flop's scan
# input in release 1.2, 19.4 ps on trial top P4 at the ingress registers,
# whose gated branch of the tree the estimate puts about 30 ps early.
set hold_margin 19.5

# Port registers behind a clock gate
# The grade's gates stay fed at the registers' mean; the lead of the final
# revision's settings is laid out in the 1.0 GHz top only.
set clock_port_gate_max_lead_ps 0
