# Global route

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) != ""} {
  load_stage_modes 10_scan_order
} else {
  load_stage_modes 10_cts
}
lay_crossings
free_scan_enable
set_wire_values
set_dont_use $dont_use
set_repair_scope

# Route, repair on the routes' parasitics, then route the repaired design
set_routing_adjustments
global_route -congestion_iterations $congestion_iterations -congestion_report_file $run_dir/11_congestion_first.rpt
estimate_parasitics -global_routing
if {[info exists reread_after_parasitics] && $reread_after_parasitics} {
  reread_constraints
  free_scan_enable
}
release_crossings
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
restring_outputs
if {[info exists hold_buffer_cell]} {
  repair_hold_short $hold_margin $hold_margin $setup_margin $hold_buffer_cell
} else {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement
global_route -congestion_iterations $congestion_iterations -congestion_report_file $run_dir/11_congestion.rpt -verbose

save_stage 11_global_route

estimate_parasitics -global_routing
report_stage 11_global_route
