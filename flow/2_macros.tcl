# Macro placement

source [file dirname [info script]]/setup.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}

# Keep cells off the pin side of a memory, so its pin columns stay reachable.
proc keep_pin_side_clear {inst width} {
  set box [$inst getBBox]
  set lx [$box xMin]
  set ux [$box xMax]
  set size [ord::microns_to_dbu $width]
  if {[$inst getOrient] == "R0"} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {$lx - $size}] [$box yMin] $lx [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create [ord::get_db_block] $ux [$box yMin] [expr {$ux + $size}] [$box yMax]]
  }
  $blockage setSoft
}

source $flow_dir/macros_$level.tcl

# Cut the rows around the macros
cut_rows -halo_width_x $memory_halo -halo_width_y $memory_halo

save_stage 2_macros
