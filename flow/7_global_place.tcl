# Global placement

source [file dirname [info script]]/setup.tcl
load_stage 6_scan_swap
set_wire_values
set_dont_use $dont_use

# Keep the named registers in the margin along the north edge, next to
# their pins
if {[llength $north_registers] > 0} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set highest 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set highest [expr {max($highest, [[$inst getBBox] yMax])}]
    }
  }
  set bottom [expr {$highest + [ord::microns_to_dbu $memory_halo]}]
  set region [odb::dbRegion_create $block north_registers]
  odb::dbBox_create $region [$core xMin] $bottom [$core xMax] [$core yMax]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region north_registers]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $north_registers {
      if {[string match SDFH* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "placement: $members registers kept along the north edge"
}

global_placement -timing_driven -density $placement_density

estimate_parasitics -placement
report_wns
report_tns

save_stage 7_global_place
