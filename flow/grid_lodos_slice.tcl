# Slice grid

# Rails on M1 and M2, straps on M5 and M6, block pins on M6
define_pdn_grid -name core -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memories: M5 straps across the M4 supply pins, joined to the M6 straps
define_pdn_grid -name memory -macro -cells $memory_master -halo [lrepeat 4 $memory_halo]
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch $memory_strap_pitch -offset 0.6
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
