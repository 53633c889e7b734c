# Tap memories of the slice

# The six memories stand in three back-to-back pairs on the south edge, with
# equal gaps between the pairs and the core's edges. In each pair the west
# memory faces west and the east one is mirrored to face east, so every
# memory's pins face the gap that holds its tap update logic.
set memories [instances_of $memory_master]
if {[llength $memories] != 6} {
  error "expected 6 tap memories, found [llength $memories]"
}
set master [[lindex $memories 0] getMaster]
set memory_width [ord::dbu_to_microns [$master getWidth]]
set pair_width [expr {2 * $memory_width}]
set gap [expr {($core_ux - $core_lx - 3 * $pair_width) / 4.0}]

# Put the pins on M4 tracks, which lie on a 0.048 um pitch.
set memory_y [snap $core_ly 0.048]

# Put each pair on the site grid where an M5 track runs on the west memory's
# pin edge. At other offsets the router drops vias onto a track just inside
# the edge, next to the memory's own M4 supply rails, and leaves spacing
# faults there.
set pair_grid 0.432
set pair_offset 0.108

for {set pair 0} {$pair < 3} {incr pair} {
  set pair_x [expr {$core_lx + ($pair + 1) * $gap + $pair * $pair_width}]
  set pair_x [expr {[snap [expr {$pair_x - $pair_offset}] $pair_grid] + $pair_offset}]
  set west [lindex $memories [expr {2 * $pair}]]
  set east [lindex $memories [expr {2 * $pair + 1}]]
  place_macro -macro_name [$west getName] -location [list $pair_x $memory_y] -orientation R0 -exact
  place_macro -macro_name [$east getName] -location [list [expr {$pair_x + $memory_width}] $memory_y] -orientation MY -exact
  foreach inst [list $west $east] {
    $inst setPlacementStatus FIRM
    keep_pin_side_clear $inst $memory_pin_halo
    puts "macros: [$inst getName] at [ord::dbu_to_microns [[$inst getBBox] xMin]] $memory_y [$inst getOrient]"
  }
}
