# Top grid

# Rails and M5 and M6 straps reach the top's own rows in the strips and
# channels. M7 straps run over the whole die, and M8 and M9 form the mesh
# that the bumps feed.
define_pdn_grid -name core -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch \
  -offset [expr {[info exists m6_strap_offset] ? $m6_strap_offset : 1.2}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $m7_strap_pitch -offset 1.6

# Each layer of the mesh alternates the rails, at the mesh's width and pitch
# unless the layer has its own
foreach layer {M8 M9} {
  set width [expr {[info exists mesh_layer_width($layer)] ? $mesh_layer_width($layer) : $mesh_width}]
  set pitch [expr {[info exists mesh_layer_pitch($layer)] ? $mesh_layer_pitch($layer) : $mesh_pitch}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $mesh_spacing -pitch $pitch -offset 2.0
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts above M6 wider than the generator's default, which breaks
# the via spacing rules of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: the M7 straps land on their M6 pins
# The straps over a slice stand twice as dense as elsewhere, because each
# slice draws its whole current through them.
define_pdn_grid -name slice -macro -cells $block_master
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.256 -pitch $m7_slice_pitch -offset 1.6
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch 0.114

# Snapshot memories: M5 straps across the M4 supply pins
define_pdn_grid -name memory -macro -cells $memory_master
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch $memory_strap_pitch -offset 0.6
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
