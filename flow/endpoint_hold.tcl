# Hold slack of every endpoint at the fast corner

set corners fast
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1

# Read either a stage of the flow with its own estimate, or a routed layout
# with an extraction of it. The extraction is read before the constraints,
# as the sign-off reads it, because the port budgets count from the register
# whose clock arrives nearest the mean, and that register is chosen on the
# parasitics present when the constraints are read.
if {[info exists ::env(HOLD_SPEF)]} {
  read_db $::env(HOLD_DATABASE)
  read_spef $::env(HOLD_SPEF)
  read_sdc $::env(SDC)
} else {
  load_stage $::env(HOLD_STAGE)
  set_wire_values
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]

# Write each endpoint's worst hold slack, in ps, with the master of its cell
set out [open $::env(HOLD_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set end [get_property $path endpoint]
  set name [get_full_name $end]
  if {[get_ports -quiet $name] != {}} {
    set master port
  } else {
    set master [get_property [get_cells -of_objects $end] ref_name]
  }
  puts $out [format "%s %.2f %s" $name [get_property $path slack] $master]
  incr count
}
close $out
puts "hold: $count endpoints written to $::env(HOLD_OUT)"
