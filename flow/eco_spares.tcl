# Functional ECO on spare cells, in the metal layers only

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_sdc $::env(SDC)
lay_crossings
set_wire_values
source $run_dir/eco_edits.tcl
set block [ord::get_db_block]

# Record every cell's place and master, which the ECO must leave as they are
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend places "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $places]
}
set places_before [cell_places]

# Guides for every net, then an incremental session for the changed ones
global_route -congestion_iterations $congestion_iterations
global_route -start_incremental

# Reconnect the spares and the rewired pins
foreach name $eco_new_nets {
  if {[$block findNet $name] != "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}
foreach connection $eco_connections {
  lassign $connection inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst == "NULL"} {
    error "eco: no instance $inst_name"
  }
  set pin [$inst findITerm $pin_name]
  set net [$block findNet $net_name]
  if {$pin == "NULL" || $net == "NULL"} {
    error "eco: no pin $inst_name/$pin_name or net $net_name"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$pin getNet]
  if {$old != "NULL" && [$old isDoNotTouch]} {
    $old setDoNotTouch 0
    $pin disconnect
    $old setDoNotTouch 1
  } elseif {$old != "NULL"} {
    $pin disconnect
  }
  $pin connect $net
  $inst setDoNotTouch $held
}
puts "eco: [llength $eco_connections] pins connected, [llength $eco_new_nets] nets created"

# Take the wires off every net whose pins changed, and route those nets again
set rerouted 0
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "eco: no net $name"
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $run_dir/eco_spares_congestion.rpt
set bottom_layer [lindex [split $signal_layers -] 0]
set report $run_dir/eco_spares_drc.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_routing_layer -output_drc $report
for {set pass 1} {$pass <= 2 && [violations $report] > 0} {incr pass} {
  puts "eco: [violations $report] violations left, routing again with seed $pass"
  file delete $report
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_routing_layer -or_seed $pass \
    -output_drc $report
}
puts "eco: $rerouted nets routed again, [violations $report] violations left"

# Stop on any cell that moved, changed or came or went
global_connect
set places_after [cell_places]
if {$places_after != $places_before} {
  set start [dict create]
  foreach place $places_before {
    dict set start $place 1
  }
  set changed [llength [lmap place $places_after {expr {[dict exists $start $place] ? [continue] : $place}}]]
  error "eco: $changed cells differ from the start layout, [llength $places_before] before and [llength $places_after] after"
}
puts "eco: every cell in its place, [llength $places_after] cells"

save_stage 14_eco
