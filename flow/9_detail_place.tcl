# Detailed placement

source [file dirname [info script]]/setup.tcl
load_stage 8_scan_stitch

# Build the planned reset branch to the slices, where the settings name one
if {[info exists reset_branch_register]} {
  source $flow_dir/reset_branch.tcl
  plan_reset_branch
}
lay_crossings
free_scan_enable
set_wire_values
set_dont_use $dont_use
set_repair_scope

# Put a buffer on every port, so that no port meets logic directly. Keep
# these buffers through the later repairs, which took one out.
buffer_ports -inputs -outputs
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net == "NULL"} {
    continue
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# Buffer scan_en and the new chain nets, win back the setup time that the
# chains' loads took, then legalize
estimate_parasitics -placement
size_crossing_drivers
repair_design
repair_timing -setup
restring_outputs
detailed_placement
if {[info exists reset_branch_register]} {
  fix_reset_branch
}
check_placement

save_stage 9_detail_place

# Report timing at the slow corner, with the constraints' derates and uncertainty
estimate_parasitics -placement
set report [open $run_dir/9_detail_place.rpt w]
puts $report [format "wns_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $report [format "tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]

# Count cells by threshold voltage, leaving out taps
set counts [dict create L 0 R 0 SL 0]
set area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] == "CORE_WELLTAP"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $report "cells $cells"
puts $report [format "cell_area_um2 %.1f" $area]
foreach vt {L R SL} {
  puts $report [format "vt_%s_cells %d %.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
close $report
puts [exec cat $run_dir/9_detail_place.rpt]

report_checks -path_delay max -group_path_count 5 -format end > $run_dir/9_detail_place_paths.rpt
report_checks -path_delay max >> $run_dir/9_detail_place_paths.rpt
