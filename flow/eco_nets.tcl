# Driver, length and slow-corner slew of each net that a functional ECO touched

set corners {slow}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_db $run_dir/final.odb
read_sdc $::env(SDC)
read_spef $::env(NETS_SPEF)
set_propagated_clock [all_clocks]
source $run_dir/eco_edits.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Report every touched net but the ties, longest first
set rows {}
foreach name $eco_touched_nets {
  if {[string match *TIE* $name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "nets: no net $name in $run_dir/final.odb"
  }
  set wire [$net getWire]
  set length [expr {$wire == "NULL" ? 0.0 : [$wire getLength] / double($units)}]
  set driver ""
  set slew 0.0
  set loads 0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set pin_name "[$inst getName]/[[$term getMTerm] getName]"
    if {[$term isOutputSignal]} {
      set driver "$pin_name [[$inst getMaster] getName]"
      continue
    }
    incr loads
    set pin [get_pins $pin_name]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {$driver eq ""} {
    error "nets: net $name has no driver"
  }
  lappend rows [list $name $length $loads $slew $driver]
}
puts "nets: net, length um, loads, worst slew at the slow corner ps, driver"
foreach row [lsort -real -decreasing -index 1 $rows] {
  lassign $row name length loads slew driver
  puts [format "nets: %-28s %7.1f %3d %6.1f  %s" $name $length $loads $slew $driver]
}
puts [format "nets: %d nets, %.1f um in all" [llength $rows] [tcl::mathop::+ 0.0 {*}[lmap row $rows {lindex $row 1}]]]
