# Slack into and out of each memory

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_db $::env(SLACK_DATABASE)
read_spef $::env(SLACK_SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Report each memory's worst paths in and out, in ps, at this session's corner
set block [ord::get_db_block]
set corner [lindex $corners 0]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $memory_master} {
    continue
  }
  set name [$inst getName]
  set inputs [get_pins -filter "direction == input" $name/*]
  set outputs [get_pins -filter "direction == output" $name/*]
  set figures {}
  foreach side {max min} {
    set into [find_timing_paths -to $inputs -path_delay $side -group_path_count 1]
    set out [find_timing_paths -through $outputs -path_delay $side -group_path_count 1]
    foreach path [list $into $out] label [list in out] {
      set slack [expr {$path == {} ? "none" : [format %.1f [get_property $path slack]]}]
      lappend figures "${label}_[expr {$side == "max" ? "setup" : "hold"}] $slack"
    }
  }
  puts "memory: $corner $name [join $figures { }]"
  incr count
}
if {$count == 0} {
  error "memory: no $memory_master in the layout"
}
