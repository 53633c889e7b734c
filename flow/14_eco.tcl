# Electrical ECO on the routed design

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage_modes 13_fill
lay_crossings
free_scan_enable
set_wire_values
set_dont_use $dont_use
set_repair_scope

# Read the routed parasitics. ECO_SPEF can name another extraction of the
# same layout, such as the sign-off's, with @CORNER@ for the corner's tag.
if {[info exists ::env(ECO_SPEF)]} {
  read_scene_spef $::env(ECO_SPEF)
} else {
  read_scene_spef $run_dir/13_fill.spef
}
if {[info exists reread_after_parasitics] && $reread_after_parasitics} {
  reread_constraints
  free_scan_enable
}

proc electrical_figures {} {
  set figures {}
  foreach scene [sta::scenes] {
    lappend figures [format "%s_hold_worst_ps %.1f" [$scene name] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    lappend figures [format "%s_setup_worst_ps %.1f" [$scene name] [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
  }
  lappend figures "slew_violations [sta::max_slew_violation_count]"
  lappend figures "capacitance_violations [sta::max_capacitance_violation_count]"
  lappend figures "fanout_violations [sta::max_fanout_violation_count]"
  lassign [cell_count] cells area
  lappend figures "cells $cells"
  return $figures
}

# Each net's pins and their places, to find the nets that the repair touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set places {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend places [$inst getName]/[[$term getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

# Report the figures before the repair
set before [electrical_figures]
puts "eco: before: [join $before {, }]"
set pins_before [net_pins]

# Repair slew, capacitance and hold with the flow's margins
remove_fillers
global_route -congestion_iterations $congestion_iterations
global_route -start_incremental
repair_design -slew_margin $slew_margin
restring_outputs

# Repair setup where a path fails on the routed parasitics, to the flow's
# margin. A long wire's delay can come out some tens of ps above its
# estimate at global route, past the margin that repair kept there. A
# design that meets setup here is left as it is.
set setup_worst [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {sta::worst_slack_scene $scene max}]]
if {$setup_worst < 0} {
  puts [format "eco: setup fails by %.1f ps, repaired to a margin of %.1f ps" [expr {-$setup_worst * 1e12}] \
    $setup_margin]
  repair_timing -setup -setup_margin $setup_margin
}

# Repair hold only at the endpoints that fail, up to the flow's margin.
# Otherwise every path inside the margin would take buffers and a new route,
# which a clean design must not need.
if {![info exists hold_buffer_cell]} {
  set hold_buffer_cell BUFx2_ASAP7_75t_R
}
if {[info exists routed_hold_target_ps]} {
  repair_hold_short $routed_hold_target_ps $routed_hold_target_ps $setup_margin $hold_buffer_cell
} else {
  repair_hold_short 0 $hold_margin $setup_margin $hold_buffer_cell
}

# Legalize the repaired cells and find the nets they touched
detailed_placement
check_placement
set block [ord::get_db_block]
set touched 0
dict for {name places} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] == $places} {
    continue
  }
  incr touched
  set wire [[$block findNet $name] getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $touched nets touched"

# Route again the signal nets that the detailed router left in violation
set report $run_dir/12_detail_route_drc.rpt
set faulty [dict create]
if {[file exists $report]} {
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source]} {
          dict set faulty [string range $source 4 end] 1
        }
      }
    }
  }
  close $handle
}
foreach name [dict keys $faulty] {
  set net [$block findNet $name]
  if {$net == "NULL" || [$net isSpecial]} {
    continue
  }
  incr touched
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $faulty] nets in the detailed router's faults, routed again"

# Route the touched nets again, unless the repair changed nothing
global_route -end_incremental -congestion_report_file $run_dir/14_eco_congestion.rpt
if {$touched > 0} {
  set bottom_layer [lindex [split $signal_layers -] 0]
  set report $run_dir/14_eco_drc.rpt
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_routing_layer -output_drc $report

  # Route again from the wires in place while faults remain, as the detailed
  # route stage does
  for {set pass 1} {$pass <= 2 && [violations $report] > 0} {incr pass} {
    puts "eco: [violations $report] violations left, routing again with seed $pass"
    file delete $report
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_routing_layer -or_seed $pass \
      -output_drc $report
  }
  puts "eco: [violations $report] violations left"
}

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement

save_stage 14_eco

# Report the figures after the repair, with estimates on the new nets
set after [electrical_figures]
puts "eco: after: [join $after {, }]"
set report [open $run_dir/14_eco.rpt w]
puts $report "touched_nets $touched"
foreach line $before {
  puts $report "before_$line"
}
foreach line $after {
  puts $report "after_$line"
}
close $report
