# Detailed route

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 11_global_route
lay_crossings
set_wire_values

# The guides of the global route live only in the session that made them
set_routing_adjustments
global_route -congestion_iterations $congestion_iterations

# Route, then route again from the wires in place while faults remain. A pass
# with another seed cleared the last few faults at the memories' pins.
set bottom_layer [lindex [split $signal_layers -] 0]
set report $run_dir/12_detail_route_drc.rpt
file delete $report
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_routing_layer -output_drc $report
for {set pass 1} {$pass <= 2 && [violations $report] > 0} {incr pass} {
  puts "route: [violations $report] violations left, routing again with seed $pass"
  file delete $report
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_routing_layer -or_seed $pass -output_drc $report
}
puts "route: [violations $report] violations left"

save_stage 12_detail_route
