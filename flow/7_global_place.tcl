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

# Keep each slice's own input registers in the strip beside that slice, and
# the registers that feed every slice alike midway between them, so that the
# longest branch of each crossing is as short as it can be
proc keep_in_region {name boxes patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "placement: $members registers kept in $name at [lmap box $boxes {lmap value $box {ord::dbu_to_microns $value}}]"
}

set block [ord::get_db_block]

# Keep named registers in boxes given in um, such as a slice's input
# registers beside its pins
if {[info exists register_boxes]} {
  foreach {name box patterns} $register_boxes {
    keep_in_region $name [list [lmap value $box {ord::microns_to_dbu $value}]] $patterns
  }
}

if {[info exists slice_registers]} {
  set reach [ord::microns_to_dbu $slice_register_reach]
  set overhang [ord::microns_to_dbu $slice_register_overhang]
  foreach {slice patterns} $slice_registers {
    set box [[$block findInst $slice] getBBox]
    keep_in_region ${slice}_registers [list [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $overhang}] \
      [$box xMin] [expr {[$box yMax] + $overhang}]]] $patterns
  }
}

# Leave the channel at the middle free for the wires that enter it
if {[info exists broadcast_registers]} {
  set reach [ord::microns_to_dbu $broadcast_reach]
  set middles {}
  set west {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $block_masters} {
      set box [$inst getBBox]
      lappend middles [expr {([$box yMin] + [$box yMax]) / 2}]
      set west [$box xMin]
    }
  }
  set middle [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set gap [expr {[ord::microns_to_dbu $broadcast_gap] / 2}]
  set height [ord::microns_to_dbu $broadcast_height]
  set west_edge [expr {$west - $reach}]
  keep_in_region broadcast_registers [list \
    [list $west_edge [expr {$middle - $gap - $height}] $west [expr {$middle - $gap}]] \
    [list $west_edge [expr {$middle + $gap}] $west [expr {$middle + $gap + $height}]]] $broadcast_registers
}

if {[info exists placement_keeps_netlist] && $placement_keeps_netlist} {
  global_placement -timing_driven -density $placement_density -keep_resize_below_overflow 0
} else {
  global_placement -timing_driven -density $placement_density
}

estimate_parasitics -placement
report_wns
report_tns

save_stage 7_global_place
