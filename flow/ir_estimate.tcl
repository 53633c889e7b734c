# Static IR drop estimate

source [file dirname [info script]]/setup.tcl
set database $::env(IR_DB)
set out_dir $::env(IR_OUT)
set stage [file rootname [file tail $database]]
set supply_volts $::env(IR_SUPPLY_V)
foreach path [list $database $::env(IR_POWER)] {
  if {![file isfile $path]} {
    error "ir: $path is missing"
  }
}
read_db $database
set_wire_values
set block [ord::get_db_block]
set db [ord::get_db]
puts "ir: $level from $database"

# Sort the level's instances into blocks, memories and standard cells
if {![info exists block_masters]} {
  set block_masters {}
}
set blocks {}
set memories {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $block_masters} {
    lappend blocks $inst
  } elseif {[$master isBlock]} {
    lappend memories $inst
  } else {
    lappend cells $inst
  }
}
puts "ir: [llength $blocks] blocks, [llength $memories] memories, [llength $cells] standard cells"

# Read a sign-off power table into a dictionary of instance, cell and watts
proc read_power_table {path} {
  set handle [open $path]
  set header [split [gets $handle] \t]
  set name_column [lsearch -exact $header instance]
  set cell_column [lsearch -exact $header cell]
  set total_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $cell_column < 0 || $total_column < 0} {
    error "ir: $path has no instance, cell and total_w columns"
  }
  set rows [dict create]
  set number 1
  while {[gets $handle line] >= 0} {
    incr number
    set fields [split $line \t]
    set watts [lindex $fields $total_column]
    if {![string is double -strict $watts]} {
      error "ir: $path line $number can't be read"
    }
    dict set rows [lindex $fields $name_column] [list [lindex $fields $cell_column] $watts]
  }
  close $handle
  if {[dict size $rows] == 0} {
    error "ir: $path holds no instance"
  }
  return $rows
}

set table [read_power_table $::env(IR_POWER)]
puts "ir: [dict size $table] rows in $::env(IR_POWER)"

# Each block counts with the whole of its own level's table
if {[llength $blocks] > 0} {
  if {$::env(IR_BLOCK_POWER) eq "" || ![file isfile $::env(IR_BLOCK_POWER)]} {
    error "ir: the level holds blocks, and their power table '$::env(IR_BLOCK_POWER)' is missing"
  }
  set block_watts 0.0
  dict for {name row} [read_power_table $::env(IR_BLOCK_POWER)] {
    set block_watts [expr {$block_watts + [lindex $row 1]}]
  }
  puts [format "ir: each block draws %.3f mW, the sum of %s" [expr {$block_watts * 1e3}] $::env(IR_BLOCK_POWER)]
}

# Memories take their own rows, and a memory without one stops the estimate
set memory_watts 0.0
foreach inst $memories {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $table $name]} {
    error "ir: memory $name has no row in $::env(IR_POWER)"
  }
  set watts [lindex [dict get $table $name] 1]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set memory_watts [expr {$memory_watts + $watts}]
}

# Sum the table's standard cells and each master's mean
set master_sum [dict create]
set master_count [dict create]
set table_cell_watts 0.0
dict for {name row} $table {
  lassign $row cell watts
  set master [$db findMaster $cell]
  if {$master ne "NULL" && [$master isBlock]} {
    continue
  }
  dict incr master_count $cell
  if {![dict exists $master_sum $cell]} {
    dict set master_sum $cell 0.0
  }
  dict set master_sum $cell [expr {[dict get $master_sum $cell] + $watts}]
  set table_cell_watts [expr {$table_cell_watts + $watts}]
}

# Give each standard cell its own row, or else the mean of its master's rows.
# Registers and logic are counted apart, and a class of which under half the
# cells have rows stops the estimate, since the table then belongs to
# another netlist.
set assigned [dict create]
set class_cells [dict create registers 0 logic 0 physical 0]
set class_rows [dict create registers 0 logic 0 physical 0]
set own_rows 0
set from_means 0
set without 0
foreach inst $cells {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
    set class physical
  } elseif {[regexp {^(ASYNC_)?(DFF|SDF|DHL|DLL|ICG)} $master]} {
    set class registers
  } else {
    set class logic
  }
  dict incr class_cells $class
  if {[dict exists $table $name]} {
    set watts [lindex [dict get $table $name] 1]
    incr own_rows
    dict incr class_rows $class
  } elseif {[dict exists $master_count $master]} {
    set watts [expr {[dict get $master_sum $master] / [dict get $master_count $master]}]
    incr from_means
  } else {
    set watts 0.0
    incr without
  }
  dict set assigned [$inst getName] $watts
}
foreach class {registers logic} {
  set count [dict get $class_cells $class]
  set rows [dict get $class_rows $class]
  puts "ir: $class, $rows of $count cells have rows"
  if {$count > 0 && 2 * $rows < $count} {
    error "ir: only $rows of the $count cells among the $class have a row in $::env(IR_POWER)"
  }
}

# Scale the standard cells to the table's total for them. The table's clock
# tree, hold buffers and late repairs, which a placed level lacks, are then
# spread over the cells in proportion to their own power.
set assigned_watts 0.0
foreach watts [dict values $assigned] {
  set assigned_watts [expr {$assigned_watts + $watts}]
}
if {$assigned_watts <= 0.0} {
  error "ir: the standard cells draw no power"
}
set scale [expr {$table_cell_watts / $assigned_watts}]
dict for {name watts} $assigned {
  set_pdnsim_inst_power -inst $name -power [expr {$watts * $scale}]
}
set power_lines [list \
  [format "standard cells  %.3f mW: %d own rows, %d from their master's mean, %d with no row, scaled by %.3f" \
     [expr {$table_cell_watts * 1e3}] $own_rows $from_means $without $scale] \
  [format "memories        %.3f mW: %d, each its own row" [expr {$memory_watts * 1e3}] [llength $memories]]]

# Draw each block's current at the middle of each of its supply pins, as the
# sign-off's analysis does. The router's analysis spreads it along the pins
# and put the slices of release 1.3's top at a quarter of the sign-off's
# drop. A twin of each block, with square pins at the middles of the
# block's, takes its power instead. The analysis then warns that the twins
# join the grid only through the blocks' pins, as intended.
set units [$block getDbUnitsPerMicron]
foreach master_name [lsort -unique [lmap inst $blocks {[$inst getMaster] getName}]] {
  set source [$db findMaster $master_name]

  # Write the twin's LEF
  set lef_path $out_dir/${stage}_ir_${master_name}_feed.lef
  set lef [open $lef_path w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $lef "MACRO ${master_name}_feed\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
  puts $lef "  SIZE [expr {[$source getWidth] / double($units)}] BY [expr {[$source getHeight] / double($units)}] ;"
  foreach term [$source getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      continue
    }
    puts $lef "  PIN [$term getName]\n    DIRECTION INOUT ;\n    USE [$term getSigType] ;"
    foreach pin [$term getMPins] {
      puts $lef "    PORT"
      foreach box [$pin getGeometry] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        set half [expr {min([$box getDX], [$box getDY]) / 2.0 / $units}]
        puts $lef "      LAYER [[$box getTechLayer] getName] ;"
        puts $lef "        RECT [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] ;"
      }
      puts $lef "    END"
    }
    puts $lef "  END [$term getName]"
  }
  puts $lef "END ${master_name}_feed\n\nEND LIBRARY"
  close $lef
  read_lef -library $lef_path
  set feed_master [$db findMaster ${master_name}_feed]

  # Place a twin on each block
  foreach inst $blocks {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set twin [odb::dbInst_create $block $feed_master [$inst getName]_feed]
    $twin setOrient [$inst getOrient]
    $twin setOrigin {*}[$inst getOrigin]
    $twin setPlacementStatus FIRM
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        [$twin findITerm [[$term getMTerm] getName]] connect $net
      }
    }
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    set_pdnsim_inst_power -inst [$twin getName] -power $block_watts
  }
}
if {[llength $blocks] > 0} {
  lappend power_lines [format "blocks          %.3f mW: %d, each drawn at the middles of its supply pins" \
    [expr {$block_watts * [llength $blocks] * 1e3}] [llength $blocks]]
  set total_watts [expr {$table_cell_watts + $memory_watts + $block_watts * [llength $blocks]}]
} else {
  set total_watts [expr {$table_cell_watts + $memory_watts}]
}
lappend power_lines [format "total           %.3f mW" [expr {$total_watts * 1e3}]]
foreach line $power_lines {
  puts "ir: $line"
}

# Read the feed points from a bump file, a point on a strap of the net each
proc read_bumps {path net} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\$" $text -> listed]} {
    error "ir: $path gives no sources of $net"
  }
  set points [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $listed]
  if {[llength $points] == 0} {
    error "ir: $path gives no sources of $net"
  }
  return [lmap {match layer x y} $points {list $layer $x $y}]
}

# Analyze each rail
set result_lines {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "ir: the level has no net $net_name"
  }
  set volts [expr {[$net getSigType] eq "POWER" ? $supply_volts : 0.0}]
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  set voltage_file $out_dir/${stage}_ir_$net_name.voltage.csv
  file delete $voltage_file

  # Feed the top at its bumps, each point a square as wide as its strap. The
  # top's own pins are then no sources.
  if {$::env(IR_BUMPS) ne ""} {
    if {![file isfile $::env(IR_BUMPS)]} {
      error "ir: $::env(IR_BUMPS) is missing"
    }
    set sources $out_dir/${stage}_ir_$net_name.vsrc
    set handle [open $sources w]
    set feeds 0
    set straps {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach point [read_bumps $::env(IR_BUMPS) $net_name] {
      lassign $point layer x y
      set px [ord::microns_to_dbu $x]
      set py [ord::microns_to_dbu $y]
      set width 0.0
      foreach strap $straps {
        lassign $strap strap_layer x0 y0 x1 y1
        if {$strap_layer eq $layer && $x0 <= $px && $px <= $x1 && $y0 <= $py && $py <= $y1} {
          set width [ord::dbu_to_microns [expr {min($x1 - $x0, $y1 - $y0)}]]
          break
        }
      }
      if {$width == 0.0} {
        error "ir: the feed point ($x, $y) of $net_name lies on no $layer strap of the net"
      }
      puts $handle "$x,$y,$width,$volts"
      incr feeds
    }
    close $handle
    set feed_text "$feeds bump feed points"
    analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltage_file

  # Feed a slice at its own supply pins, which the analysis takes as ideal
  } else {
    set feeds 0
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        incr feeds [llength [$pin getBoxes]]
      }
    }
    if {$feeds == 0} {
      error "ir: $net_name has neither bump feed points nor pins to feed it"
    }
    set feed_text "$feeds pin shapes"
    analyze_power_grid -net $net_name -voltage_file $voltage_file
  }

  # Find the worst pin in the voltage file
  if {![file isfile $voltage_file]} {
    error "ir: the analysis of $net_name wrote no $voltage_file"
  }
  set handle [open $voltage_file]
  gets $handle
  set worst -1.0
  set pins 0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      error "ir: $voltage_file has an unreadable line: $line"
    }
    incr pins
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set place [list [string map {\\ {}} [regsub {_feed$} $name {}]] $x $y]
    }
  }
  close $handle
  if {$pins == 0} {
    error "ir: $voltage_file lists no pin"
  }
  lassign $place name x y
  lappend result_lines [format "%-4s  %6.3f  %7.2f  %-40s  %-20s  %s" $net_name \
    [expr {100.0 * $worst / $supply_volts}] [expr {$worst * 1e3}] $name "($x, $y)" $feed_text]
}

# Write the report
set report [open $out_dir/${stage}_ir.rpt w]
puts $report "Static IR drop estimate of $level from $database"
puts $report "Power from $::env(IR_POWER) at $supply_volts V"
foreach line $power_lines {
  puts $report "  $line"
}
puts $report ""
puts $report [format "%-4s  %6s  %7s  %-40s  %-20s  %s" Net "Drop %" "Drop mV" "Worst instance" "Place (um)" "Fed at"]
foreach line $result_lines {
  puts $report $line
}
close $report
puts "ir: wrote $out_dir/${stage}_ir.rpt"
