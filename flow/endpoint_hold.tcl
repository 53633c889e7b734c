# Hold slack of every endpoint at the fast corner

set corners fast
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1

# Read either a stage of the flow with its own estimate, or the sign-off's
# layout with its extracted parasitics
if {[info exists ::env(HOLD_SPEF)]} {
  read_db $::env(HOLD_DATABASE)
  read_sdc $::env(SDC)
  read_spef $::env(HOLD_SPEF)
} else {
  load_stage $::env(HOLD_STAGE)
  set_wire_values
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]

# Write each endpoint's worst hold slack, in ps
set out [open $::env(HOLD_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  puts $out [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  incr count
}
close $out
puts "hold: $count endpoints written to $::env(HOLD_OUT)"
