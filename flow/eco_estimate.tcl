# Setup of a functional ECO's paths from the mapped places, before routing

set corners {slow}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_sdc $::env(SDC)
lay_crossings
set_wire_values
source $run_dir/eco_edits.tcl
set block [ord::get_db_block]

# Make the patch's connections, as the ECO stage will
foreach name $eco_new_nets {
  odb::dbNet_create $block $name
}
set endpoints {}
foreach connection $eco_connections {
  lassign $connection inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst == "NULL" || $net == "NULL" || [$inst findITerm $pin_name] == "NULL"} {
    error "estimate: no pin $inst_name/$pin_name or net $net_name"
  }
  set pin [$inst findITerm $pin_name]
  $inst setDoNotTouch 0
  set old [$pin getNet]
  if {$old != "NULL"} {
    $old setDoNotTouch 0
    $pin disconnect
  }
  $pin connect $net

  # Every register input that the patch drives ends a path to estimate, and every other layout pin that it
  # moves lies on one
  if {[[$pin getMTerm] getIoType] == "INPUT" && $pin_name ne "CLK"} {
    if {[[$inst getMaster] isSequential]} {
      lappend endpoints "-to $inst_name/$pin_name"
    } elseif {![string match spare_* $inst_name]} {
      lappend endpoints "-through $inst_name/$pin_name"
    }
  }
}
if {[llength $endpoints] == 0} {
  error "estimate: the patch drives no register input"
}

# Time the wires by their placed lengths, with the clock propagated through the built tree
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Report the worst setup path into each patched register input
set period_ps [get_property [lindex [all_clocks] 0] period]
set worst {}
set failing 0
foreach endpoint [lsort -unique $endpoints] {
  lassign $endpoint side pin_name
  set paths [find_timing_paths -path_delay max $side [get_pins $pin_name] -group_path_count 1]
  if {[llength $paths] == 0} {
    error "estimate: no timed path ends at $endpoint"
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack] * 1.0}]
  set stages 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr stages
    }
  }
  puts [format "estimate: %-48s slack %7.1f ps, %2d stages from %s" $endpoint $slack [expr {$stages - 1}] \
          [get_full_name [get_property $path startpoint]]]
  if {$slack < 0} {
    incr failing
  }
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack $endpoint $path]
  }
}
lassign $worst slack endpoint path
puts [format "estimate: %d endpoints at a period of %.0f ps, worst slack %.1f ps at %s, %d failing" \
        [llength [lsort -unique $endpoints]] $period_ps $slack $endpoint $failing]
report_checks -path_delay max [lindex $endpoint 0] [get_pins [lindex $endpoint 1]] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
if {$failing} {
  error "estimate: $failing patched register inputs fail setup before routing"
}
