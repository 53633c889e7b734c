# Layout setup

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set run_dir $::env(RUN_DIR)
set platform $::env(PLATFORM_DIR)
source $flow_dir/$level.tcl

# Settings of a speed grade, on top of the level's own
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

set_thread_count $::env(THREADS)

# Read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef $block_lefs {
  read_lef $lef
}

# Read the libraries of each corner: SS for slow, TT for typical and FF for
# fast. The register file has a typical view only, which every corner takes.
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} elseif {![info exists corners]} {
  set corners slow
}
set corner_tags {slow SS typical TT fast FF}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*] 0]
    }
  }
  lappend files $platform/lib/NLDM/fakeregfile_128x64.lib
  foreach lib $block_libs {
    lappend files [string map [list @CORNER@ $corner] $lib]
  }
  foreach file $files {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $file
    } else {
      read_liberty $file
    }
  }
}

# Insertion delay of a block's clock pin from its timing view at a corner,
# early and late, in ps at the given input slew
proc block_insertion {corner pin_name slew} {
  global block_libs
  set handle [open [string map [list @CORNER@ $corner] [lindex $block_libs 0]]]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "block_insertion: no pin $pin_name in the view at $corner"
  }
  set stop [string first "pin(\"" $text [expr {$start + 1}]]
  set section [string range $text $start [expr {$stop < 0 ? "end" : $stop}]]
  set result {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\((\\w+)\\) \\\x7b\\s*values\\(\"(\[^\"\]*)\"" \
            $section -> template values]} {
      error "block_insertion: no $type on $pin_name in the view at $corner"
    }
    regexp "lu_table_template\\($template\\)\\s*\\\x7b\[^\\\x7d\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index
    set slews [split $index ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set index 1} {$index < [llength $slews]} {incr index} {
      if {$slew <= [lindex $slews $index]} {
        set low [lindex $slews [expr {$index - 1}]]
        set high [lindex $slews $index]
        set share [expr {($slew - $low) / ($high - $low)}]
        set value [expr {[lindex $values [expr {$index - 1}]] * (1 - $share) + [lindex $values $index] * $share}]
        break
      }
    }
    lappend result $value
  }
  return $result
}

proc load_stage {stage} {
  global run_dir
  read_db $run_dir/$stage.odb
  read_sdc $::env(SDC)
}

# Lift the case analysis on scan_en while repairing. Held constant, its tree
# carries no slew, so repair neither builds it nor keeps its buffers, and the
# clock gates' SE pins ended up over the slew limit at sign-off. The false
# path keeps the enable itself untimed, as it is in the functional mode.
proc free_scan_enable {} {
  set port [get_ports scan_en]
  unset_case_analysis $port
  set_false_path -from $port
}

proc save_stage {stage} {
  global run_dir
  write_db $run_dir/$stage.odb
  write_def $run_dir/$stage.def
  puts "wrote $run_dir/$stage.odb and .def"
}

proc set_wire_values {} {
  global signal_layers
  source $::env(PLATFORM_DIR)/setRC.tcl

  # The slice grid stops at M6, the top's reaches M9. M8 and M9 carry power
  # only, and the LEF gives them no resistance, so they get the values of the
  # kit's extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Clock wires are estimated on M5, where the tree runs.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $signal_layers -clock M4-[lindex [split $signal_layers -] 1]
}

proc set_routing_adjustments {} {
  global routing_adjustments
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc cell_count {} {
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [list $cells $area]
}

# Write the worst slack and total negative slack of each corner, and the cells
proc report_stage {stage} {
  global run_dir
  set report [open $run_dir/$stage.rpt w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach check {setup hold} side {max min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      puts $report [format "%s_%s_worst_ps %.1f" $corner $check $worst]
      puts $report [format "%s_%s_tns_ps %.1f" $corner $check $total]
    }
  }
  lassign [cell_count] cells area
  puts $report "cells $cells"
  puts $report [format "cell_area_um2 %.1f" $area]
  close $report
  puts [exec cat $run_dir/$stage.rpt]
  report_checks -path_delay max -group_path_count 5 -format end > $run_dir/${stage}_paths.rpt
  report_checks -path_delay max >> $run_dir/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 5 -format end >> $run_dir/${stage}_paths.rpt
  report_checks -path_delay min >> $run_dir/${stage}_paths.rpt
}
