# Spare cells

source [file dirname [info script]]/setup.tcl
source $::env(SPARE_PLAN)
load_stage 7_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Census of logic functions at this stage
set family_patterns {
  inverter {^INV}
  buffer {^(BUF|HB)}
  nand {^N?AND[0-9]}
  nor {^N?OR[0-9]}
  and_or {^(AO|AOI|MAJ)}
  or_and {^(OA|OAI)}
  xor {^(XOR|XNOR|FA|HA)}
}
set census [dict create]
foreach {family pattern} $family_patterns {
  dict set census $family 0
}
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] == "CORE_WELLTAP"} {
    continue
  }
  incr placed_cells
  foreach {family pattern} $family_patterns {
    if {[regexp $pattern [$master getName]]} {
      dict incr census $family
      break
    }
  }
}
puts "spares: census of $placed_cells cells: $census"

# Buffers count as many as inverters, since synthesis leaves almost none and repair adds them later
dict set census buffer [expr {max([dict get $census buffer], [dict get $census inverter])}]

# Group places, in dbu
proc block_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [list [$inst getName] [[$inst getMaster] getName] [$inst getBBox]]
    }
  }
  return $boxes
}

proc spaced {low high pitch} {
  set count [expr {int(ceil(double($high - $low) / $pitch))}]
  set step [expr {double($high - $low) / $count}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    lappend points [expr {int($low + ($index + 0.5) * $step)}]
  }
  return $points
}

set core [$block getCoreArea]
set halo [ord::microns_to_dbu $memory_pin_halo]
set groups {}
if {$spare_layout == "strips"} {
  set slices {}
  foreach entry [block_boxes] {
    if {[lindex $entry 1] == $block_master} {
      lappend slices [lindex $entry 2]
    }
  }
  set slices [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $slices]
  set slice_west [[lindex $slices 0] xMin]
  set slice_east [[lindex $slices 0] xMax]
  set west_window [list [$core xMin] [expr {$slice_west - $halo}]]
  set east_window [list [expr {$slice_east + $halo}] [$core xMax]]
  set channel_window [list [expr {$slice_west + $halo}] [expr {$slice_east - $halo}]]

  # West strip and east strip, along their length
  foreach y [spaced [$core yMin] [$core yMax] [ord::microns_to_dbu $spare_west_pitch]] {
    lappend groups [list west [expr {([lindex $west_window 0] + [lindex $west_window 1]) / 2}] $y $west_window]
  }
  foreach y [spaced [$core yMin] [$core yMax] [ord::microns_to_dbu $spare_east_pitch]] {
    lappend groups [list east [expr {([lindex $east_window 0] + [lindex $east_window 1]) / 2}] $y $east_window]
  }

  # Each channel between two slices, along its length
  foreach south [lrange $slices 0 end-1] north [lrange $slices 1 end] {
    set y [expr {([$south yMax] + [$north yMin]) / 2}]
    foreach x [spaced {*}$channel_window [ord::microns_to_dbu $spare_channel_pitch]] {
      set half [ord::microns_to_dbu [expr {$spare_channel_pitch / 2.0}]]
      lappend groups [list channel $x $y [list [expr {$x - $half}] [expr {$x + $half}]]]
    }
  }
} else {
  # A grid over the logic, leaving out the memories and their halos
  set memories [lmap entry [block_boxes] {lindex $entry 2}]
  set half [ord::microns_to_dbu [expr {$spare_grid_pitch / 2.0}]]
  foreach x [spaced [$core xMin] [$core xMax] [ord::microns_to_dbu $spare_grid_pitch]] {
    foreach y [spaced [$core yMin] [$core yMax] [ord::microns_to_dbu $spare_grid_pitch]] {
      set clear 1
      foreach box $memories {
        set margin [expr {$halo + [ord::microns_to_dbu [expr {$spare_run_um / 2.0}]]}]
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
            $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
          set clear 0
        }
      }
      if {$clear} {
        lappend groups [list grid $x $y [list [expr {$x - $half}] [expr {$x + $half}]]]
      }
    }
  }
}
set group_count [llength $groups]
puts "spares: $group_count groups ([join [lmap place {west east channel grid} {
  set n [llength [lsearch -all -index 0 $groups $place]]; expr {$n ? "$n $place" : [continue]}}] {, }])"

# Mix of a group, in proportion to the census, one flop a group and at least one gate of each function
set extra_cells 0
foreach {place cell count} $spare_extra {
  incr extra_cells [expr {[llength [lsearch -all -index 0 $groups $place]] * $count}]
}
set gates_per_group [expr {int(round(double($spare_target_cells - $extra_cells) / $group_count)) - 1}]
set functions {
  inverter INVx1 inverter INVx3 buffer BUFx2 buffer BUFx4 nand NAND2x1 nor NOR2x1 and_or AO21x1 or_and OA21x2 xor XOR2x2
}
set weights {}
foreach {family cell} $functions {
  set shares [llength [lsearch -all -exact $functions $family]]
  lappend weights [expr {double([dict get $census $family]) / $shares}]
}
set total_weight [tcl::mathop::+ {*}$weights]
set mix {}
set remainders {}
set assigned 0
foreach {family cell} $functions weight $weights {
  set exact [expr {($gates_per_group - [llength $weights]) * $weight / $total_weight}]
  set count [expr {1 + int($exact)}]
  lappend mix $count
  lappend remainders [expr {$exact - int($exact)}]
  incr assigned $count
}
foreach index [lsort -real -decreasing -indices $remainders] {
  if {$assigned >= $gates_per_group} {
    break
  }
  lset mix $index [expr {[lindex $mix $index] + 1}]
  incr assigned
}
set group_cells {}
foreach {family cell} $functions count $mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend group_cells ${cell}_ASAP7_75t_L
  }
}
puts "spares: a group holds [llength $group_cells] gates and one flop: [join [lmap {family cell} $functions count $mix {list $count $cell}] {, }]"

# Obstacles by row level: fixed cells, memories and blocks with their halos, and blockages
# A level can hold several rows, cut where blocks stand.
set first_row_y [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set levels [dict create]
foreach row [$block getRows] {
  dict lappend levels [expr {([[$row getBBox] yMin] - $first_row_y) / $row_height}] $row
}
set level_count [expr {[tcl::mathfunc::max {*}[dict keys $levels]] + 1}]
set taken [dict create]
proc take {level x0 x1} {
  global taken
  dict lappend taken $level [list $x0 $x1]
}
proc level_of {y} {
  global first_row_y row_height
  return [expr {($y - $first_row_y) / $row_height}]
}
proc take_box {x0 y0 x1 y1} {
  global first_row_y row_height level_count
  for {set level [expr {max(0, ($y0 - $first_row_y) / $row_height)}]} {$level < $level_count} {incr level} {
    set bottom [expr {$first_row_y + $level * $row_height}]
    if {$bottom >= $y1} {
      break
    }
    if {$bottom + $row_height > $y0} {
      take $level $x0 $x1
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    take_box [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free run of a level nearest to x within the window, wide enough for the width
proc free_start {level window x width} {
  global levels taken site_width
  if {![dict exists $levels $level]} {
    return {}
  }
  set best {}
  foreach row [dict get $levels $level] {
    set box [$row getBBox]
    set spans [list [list [expr {max([lindex $window 0], [$box xMin])}] [expr {min([lindex $window 1], [$box xMax])}]]]
    if {[dict exists $taken $level]} {
      foreach used [dict get $taken $level] {
        lassign $used u0 u1
        set next {}
        foreach span $spans {
          lassign $span s0 s1
          if {$u1 <= $s0 || $u0 >= $s1} {
            lappend next $span
            continue
          }
          if {$u0 > $s0} {
            lappend next [list $s0 $u0]
          }
          if {$u1 < $s1} {
            lappend next [list $u1 $s1]
          }
        }
        set spans $next
      }
    }
    set origin [$box xMin]
    foreach span $spans {
      lassign $span s0 s1
      set s0 [expr {$origin + int(ceil(double($s0 - $origin) / $site_width)) * $site_width}]
      set s1 [expr {$origin + (($s1 - $origin) / $site_width) * $site_width}]
      if {$s1 - $s0 < $width} {
        continue
      }
      set start [expr {$origin + (($x - $width / 2 - $origin) / $site_width) * $site_width}]
      set start [expr {min(max($start, $s0), $s1 - $width)}]
      set distance [expr {abs($start + $width / 2 - $x)}]
      if {$best == {} || $distance < [lindex $best 1]} {
        set best [list $start $distance $row]
      }
    }
  }
  return $best
}

# Place each group in the free rows nearest its point, rows of the group kept short
set scan_enable [$block findNet scan_en]
set clock [[$block findBTerm clk] getNet]
set placed {}
set group_index 0
foreach group $groups {
  lassign $group place x y window
  set name [format "spare_%s%02d" $place $group_index]
  set cells [concat [list SDFHx1_ASAP7_75t_L] $group_cells]
  foreach {extra_place cell count} $spare_extra {
    if {$place == $extra_place} {
      lappend cells {*}[lrepeat $count ${cell}_ASAP7_75t_L]
    }
  }
  set inputs 0
  foreach cell $cells {
    foreach term [[$db findMaster $cell] getMTerms] {
      if {[$term getSigType] == "SIGNAL" && [$term getIoType] == "INPUT"} {
        incr inputs
      }
    }
  }
  set ties [expr {int(ceil(double($inputs) / $spare_tie_loads))}]
  for {set index 0} {$index < $ties} {incr index} {
    lappend cells TIELOx1_ASAP7_75t_L
  }

  # Rows nearest the point first, alternately above and below
  set centre [level_of $y]
  set order {}
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$centre + $step}] [expr {$centre - $step - 1}]] {
      if {$candidate >= 0 && $candidate < $level_count} {
        lappend order $candidate
      }
    }
  }
  set members {}
  set remaining $cells
  set run_width [ord::microns_to_dbu $spare_run_um]
  foreach level $order {
    if {[llength $remaining] == 0} {
      break
    }
    set run {}
    set width 0
    foreach cell $remaining {
      set cell_width [[$db findMaster $cell] getWidth]
      if {$run != {} && $width + $cell_width > $run_width} {
        break
      }
      lappend run $cell
      incr width $cell_width
    }
    set found [free_start $level $window $x $width]
    if {$found == {}} {
      continue
    }
    lassign $found start distance row
    set orient [$row getOrient]
    set cursor $start
    foreach cell $run {
      set master [$db findMaster $cell]
      set index [llength $members]
      set kind [string map {_ASAP7_75t_L {}} $cell]
      set inst [odb::dbInst_create $block $master ${name}_${index}_$kind]
      $inst setOrient $orient
      $inst setLocation $cursor [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      lappend members $inst
      incr cursor [$master getWidth]
    }
    take $level $start $cursor
    set remaining [lrange $remaining [llength $run] end]
  }
  if {[llength $remaining] > 0} {
    error "spares: no room for group $name near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  }

  # Tie every input of the gates and the flop's D low, share the tie cells, and give the flop the clock and scan_en
  set tie_nets {}
  foreach inst $members {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      set net [odb::dbNet_create $block [$inst getName]_low]
      [$inst findITerm L] connect $net
      lappend tie_nets $net
    }
  }
  set load 0
  foreach inst $members {
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      continue
    }
    if {[string match SDFH* $master]} {
      [$inst findITerm CLK] connect $clock
      [$inst findITerm SE] connect $scan_enable
      set pins [list [$inst findITerm D]]
    } else {
      set pins [lmap term [$inst getITerms] {
        expr {[$term isInputSignal] ? $term : [continue]}}]
    }
    foreach pin $pins {
      $pin connect [lindex $tie_nets [expr {$load / $spare_tie_loads}]]
      incr load
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
    foreach pin [$net getITerms] {
      [$pin getInst] setDoNotTouch [expr {![string match SDFH* [[[$pin getInst] getMaster] getName]]}]
    }
  }
  lappend placed [list $name $place $x $y $members]
  incr group_index
}
global_connect

# Spares by group, place and function
set report [open $run_dir/spares.rpt w]
puts $report "# Spare cells by group: name, place, x and y of the group's point in um, then each master and its count"
set totals [dict create]
foreach entry $placed {
  lassign $entry name place x y members
  set counts [dict create]
  foreach inst $members {
    dict incr counts [[$inst getMaster] getName]
    dict incr totals [[$inst getMaster] getName]
  }
  puts $report [format "group %s %s %.2f %.2f %s" $name $place [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [join [lmap master [lsort [dict keys $counts]] {list $master [dict get $counts $master]}]]]
}
set spare_total 0
foreach master [lsort [dict keys $totals]] {
  puts $report "total $master [dict get $totals $master]"
  if {![string match TIELO* $master]} {
    incr spare_total [dict get $totals $master]
  }
}
puts $report "spares $spare_total"
close $report
puts "spares: $spare_total spare cells and [dict get $totals TIELOx1_ASAP7_75t_L] tie cells in $group_count groups"

save_stage 7_spares
