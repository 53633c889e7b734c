# Slices and snapshot memories of the top

source $run_dir/outline.tcl
set plan [open $run_dir/floorplan.json]
regexp {"channel_um": ([0-9.]+)} [read $plan] -> channel
close $plan

# Stack the slices north to south in name order, with equal channels and
# margins, against the west strip. Each stands on the M4 track grid, so that
# its pins lie on the top's tracks.
set slices [instances_of $block_master]
if {[llength $slices] != $slice_count} {
  error "expected $slice_count slices, found [llength $slices]"
}
set slice_height [ord::dbu_to_microns [[[lindex $slices 0] getMaster] getHeight]]
set die_top [lindex $die_area 3]
set index 0
foreach inst $slices {
  set y [expr {round(($die_top - ($index + 1) * ($channel + $slice_height)) / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $west_strip $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts "macros: [$inst getName] at $west_strip $y"
  incr index
}

# One column of snapshot memories in the west strip, pins facing east. Bank 0
# stands north of mid-height and bank 1 south, around the clock's entry.
set memories [instances_of $memory_master]
if {[llength $memories] != 4} {
  error "expected 4 snapshot memories, found [llength $memories]"
}
set memory_height [ord::dbu_to_microns [[[lindex $memories 0] getMaster] getHeight]]
set middle [expr {$die_top / 2.0}]
set places [list \
  [expr {$middle + $bank_gap / 2 + $memory_height + $memory_spacing}] \
  [expr {$middle + $bank_gap / 2}] \
  [expr {$middle - $bank_gap / 2 - $memory_height}] \
  [expr {$middle - $bank_gap / 2 - 2 * $memory_height - $memory_spacing}]]
foreach inst $memories y $places {
  set y [snap $y 0.048]
  place_macro -macro_name [$inst getName] -location [list $memory_x $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
  keep_pin_side_clear $inst $memory_pin_halo
  puts "macros: [$inst getName] at $memory_x $y MY"
}
