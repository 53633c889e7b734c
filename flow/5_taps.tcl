# Well taps

source [file dirname [info script]]/setup.tcl
load_stage 4_grid

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $memory_halo -halo_width_y $memory_halo

# Tap the rows that the stock insertion left bare
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tap_master]
set tap_width [$master getWidth]
set step [ord::microns_to_dbu $tap_distance]
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] == $master} {
    dict lappend tapped [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [$box yMin]
  set inside 0
  if {[dict exists $tapped $row_y]} {
    foreach x [dict get $tapped $row_y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        incr inside
      }
    }
  }
  if {$inside > 0 || [$box dx] < $tap_width} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set last [expr {[$box xMax] - $tap_width}]
  for {set x [$box xMin]} {$x <= $last} {incr x $step} {
    foreach place [list $x [expr {min($x + $step - $tap_width, $last)}]] {
      set place [expr {[$box xMin] + (($place - [$box xMin]) / $site_width) * $site_width}]
      set name "TAP_ROW_[incr added]"
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $place $row_y
      $inst setPlacementStatus LOCKED
    }
  }
}
puts "taps: $added added in rows the stock insertion left bare"

global_connect
save_stage 5_taps
