# Slice abstract and timing view

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_db $run_dir/final.odb

# Read the constraints without their driving cells. A view counts the clock
# port's driver into every arc, which would make the top's hold look better
# than it is.
set view_dir $run_dir/abstract
file mkdir $view_dir
foreach sdc [glob [file dirname $::env(SDC)]/${level}_*.sdc] {
  set source [open $sdc]
  set copy [open $view_dir/[file tail $sdc] w]
  foreach line [split [read $source] \n] {
    if {![string match *set_driving_cell* $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}
read_sdc $view_dir/[file tail $::env(SDC)]
read_spef $run_dir/final.spef

# One corner a session, so that each view has its own corner's delays
set corner [lindex $corners 0]
write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib

# Write the registers' mean and latest clock arrival beside the view. The
# view's clock tree paths run from the earliest to the latest sink, and with
# the memories clocked ahead their middle no longer gives the registers' mean.
set_propagated_clock [all_clocks]
set arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
}
set handle [open $view_dir/${level}_$corner.clock w]
puts $handle [format "registers_mean_ps %.2f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
puts $handle [format "registers_latest_ps %.2f" [tcl::mathfunc::max {*}$arrivals]]
close $handle
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
