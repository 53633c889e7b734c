# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Units of each level with their highlight group and legend name. The group
# numbers pick OpenROAD's fixed highlight colours, whose values are repeated
# here for the legend, with the blue lightened so that its text reads on
# black. The brown of group 13 is read off a drawn picture instead, where
# its highlight laid twenty times over settles at that value.
set colours {
  0 #00ff00 1 #ffff00 2 #00ffff 3 #ff00ff 4 #ff0000 7 #4060ff 8 #ffa500
  10 #bfff00 12 #ffc0cb 13 #8b4411 15 #40e0d0
}
set units(lodos_tu) {
  ingress 0 ingress
  quantizer 15 quantizer
  snapshot_buffer 1 {snapshot buffer}
  config 3 config
  reset 10 reset
  streamer 4 streamer
  sequencer 12 sequencer
  east_merge 2 {east merge}
}
set units(lodos_slice) {
  window 0 window
  error_bank 1 {error bank}
  correlator 2 correlator
  tap_update 3 {tap update}
  control 12 control
  output 4 output
}
set memory_group 7
set pin_group 8
set spare_group 13

set level [$block getName]
if {![info exists units($level)]} {
  error "picture: no units listed for $level"
}
foreach {unit group label} $units($level) {
  set group_of($unit) $group
}

# Set the spare cells apart and take the unit of every other cell that has one in its name
array set unit_of {}
set open {}
set spares {}
set unlisted {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type != "BLOCK" && [string match spare_* [$inst getName]]} {
    lappend spares $inst
    continue
  }
  if {$type != "CORE" && $type != "BLOCK"} {
    continue
  }
  if {![regexp {^(?:g_mode\\?\[[0-9]+\\?\]\.)?u_([a-z_]+)\.} [$inst getName] -> unit]} {
    if {$type == "CORE"} {
      lappend open $inst
    }
  } elseif {[info exists group_of($unit)]} {
    set unit_of($inst) $unit
  } elseif {$unit ni $unlisted} {
    lappend unlisted $unit
  }
}
if {[llength $unlisted] > 0} {
  error "picture: units missing from the legend of $level: $unlisted"
}
puts "picture: $level, [array size unit_of] cells named by unit, [llength $open] to place by connection"

# Give each cell without a unit in its name, as synthesis and repair name
# them, the unit that most of the cells it drives belong to, one step of
# logic at a time, and give those that still have none the unit of most of
# the cells on their nets. Clock, supply and high-fanout nets are left out,
# since they join every unit.
set high_fanout 16

proc neighbours {inst direction} {
  global high_fanout
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > $high_fanout + 1} {
      continue
    }
    if {$direction == "sinks" && ![$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] != $inst && ($direction == "neighbours" || [$other isInputSignal])} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

proc spread {direction} {
  global open unit_of
  foreach inst $open {
    set neighbours_of($inst) [neighbours $inst $direction]
  }
  set steps 0
  while {[llength $open] > 0} {
    set found {}
    set still_open {}
    foreach inst $open {
      set votes {}
      foreach other $neighbours_of($inst) {
        if {[info exists unit_of($other)]} {
          dict incr votes $unit_of($other)
        }
      }
      if {[dict size $votes] == 0} {
        lappend still_open $inst
      } else {
        lappend found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      }
    }
    if {[llength $found] == 0} {
      break
    }
    foreach {inst unit} $found {
      set unit_of($inst) $unit
    }
    set open $still_open
    incr steps
  }
  puts "picture: $steps steps through $direction, [llength $open] cells left without a unit"
}

spread sinks
spread neighbours

# Name the colours in a legend under the die
set legend {}
foreach {unit group label} $units($level) {
  lappend legend $label [dict get $colours $group]
}
if {$level == "lodos_slice"} {
  lappend legend "memory (mode)" [dict get $colours $memory_group]
} else {
  lappend legend "memory" [dict get $colours $memory_group]
}
lappend legend "spare cells" [dict get $colours $spare_group]
lappend legend "pin edge" [dict get $colours $pin_group] "clock tree" #a0a0a0

# Size the picture, with a band under the die for the legend
set die [$block getDieArea]
set width $::env(PICTURE_WIDTH)
set margin [expr {0.02 * [$die dx] / $dbu}]
set micron_per_pixel [expr {([$die dx] / $dbu + 2 * $margin) / $width}]
set legend_columns 4
set legend_rows [expr {([llength $legend] / 2 + $legend_columns - 1) / $legend_columns}]
set legend_row [expr {20 * $micron_per_pixel}]
set left [expr {[$die xMin] / $dbu - $margin}]
set right [expr {[$die xMax] / $dbu + $margin}]
set top [expr {[$die yMax] / $dbu + $margin}]
set bottom [expr {[$die yMin] / $dbu - $margin - ($legend_rows + 0.5) * $legend_row}]

# Mark the edges of the die and of each macro that carry signal pins, which
# are too small to see at this scale. The marks are blockages of the loaded
# design alone, drawn in their own highlight group, so the DEF's own
# blockages are removed first. Each mark is laid three times over, since a
# highlight is mostly transparent.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set mark [expr {round(5 * $micron_per_pixel * $dbu)}]

proc mark_pin_edges {box pins} {
  global block mark
  array set span {}
  foreach pin $pins {
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set along [expr {$edge in {west east} ? $y : $x}]
    if {[info exists span($edge)]} {
      lassign $span($edge) low high
      set span($edge) [list [expr {min($low, $along - $mark)}] [expr {max($high, $along + $mark)}]]
    } else {
      set span($edge) [list [expr {$along - $mark}] [expr {$along + $mark}]]
    }
  }
  foreach {edge range} [array get span] {
    lassign $range low high
    switch $edge {
      west {set mark_box [list [$box xMin] $low [expr {[$box xMin] + $mark}] $high]}
      east {set mark_box [list [expr {[$box xMax] - $mark}] $low [$box xMax] $high]}
      south {set mark_box [list $low [$box yMin] $high [expr {[$box yMin] + $mark}]]}
      north {set mark_box [list $low [expr {[$box yMax] - $mark}] $high [$box yMax]]}
    }
    foreach copy {1 2 3} {
      odb::dbBlockage_create $block {*}$mark_box
    }
  }
}

set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK}} {
    lappend pins [$bterm getBBox]
  }
}
mark_pin_edges $die $pins

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  lappend macros $inst
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend pins [$iterm getBBox]
    }
  }
  mark_pin_edges [$inst getBBox] $pins
}

# Mark each group of spare cells with a box two pixels wider on every side
# than its cells, since a group is only a few rows high and its brown is
# dark. The boxes are obstructions, so that they take a highlight group
# apart from the blockages of the pin edges, and each is laid eight times
# over to come close to the legend's colour.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
array set spare_box {}
foreach inst $spares {
  if {![regexp {^spare_([a-z]+[0-9]+)_} [$inst getName] -> group]} {
    error "picture: spare cell [$inst getName] is in no group"
  }
  set box [$inst getBBox]
  if {[info exists spare_box($group)]} {
    lassign $spare_box($group) x0 y0 x1 y1
    set spare_box($group) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    set spare_box($group) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set pad [expr {round(2 * $micron_per_pixel * $dbu)}]
set spare_layer [[ord::get_db_tech] findRoutingLayer 1]
foreach {group box} [array get spare_box] {
  lassign $box x0 y0 x1 y1
  for {set copy 0} {$copy < 8} {incr copy} {
    odb::dbObstruction_create $block $spare_layer [expr {$x0 - $pad}] [expr {$y0 - $pad}] \
      [expr {$x1 + $pad}] [expr {$y1 + $pad}]
  }
}
puts "picture: [llength $spares] spare cells in [array size spare_box] groups"

proc draw {} {
  global unit_of group_of spares macros memory_group pin_group spare_group dbu
  global legend legend_columns legend_rows legend_row left right top bottom width margin

  # Show cells, macros and the die, and leave out every wire and layer
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true

  # Colour the cells by unit, the spare groups, and the memories and their pin edges
  foreach inst [array names unit_of] {
    if {[[$inst getMaster] getType] == "CORE"} {
      gui::highlight_inst [$inst getName] $group_of($unit_of($inst))
    }
  }
  foreach inst $spares {
    gui::highlight_inst [$inst getName] $spare_group
  }
  select -type Obstruction -highlight $spare_group
  select -type Blockage -highlight $pin_group
  foreach inst $macros {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name [$inst getName]
    if {[[$inst getMaster] getName] == "fakeregfile_128x64"} {
      gui::highlight_inst $name $memory_group
      if {[regexp {g_mode\\?\[([0-9]+)\\?\]} $name -> mode]} {
        add_label -position [list $x $y] -color white $mode
      }
    } else {
      add_label -position [list $x $y] -color white $name
    }
  }

  # Write the legend
  set column_width [expr {($right - $left - 2 * $margin) / $legend_columns}]
  set index 0
  foreach {label colour} $legend {
    set x [expr {$left + $margin + ($index % $legend_columns) * $column_width}]
    set y [expr {$bottom + ($legend_rows - $index / $legend_columns) * $legend_row}]
    add_label -position [list $x $y] -anchor "left center" -color $colour $label
    incr index
  }

  save_image -area [list $left $bottom $right $top] -width $width $::env(PICTURE)
  puts "picture: wrote $::env(PICTURE)"
}

gui::show draw false
