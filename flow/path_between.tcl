# Worst path between two groups of registers on the sign-off's parasitics

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_db $::env(PATH_DATABASE)
read_sdc $::env(SDC)
read_spef $::env(PATH_SPEF)
set_propagated_clock [all_clocks]

# Report the worst path from the clock pins of one group to the data pins of
# the other, with its stages and the hold buffers on it
set side $::env(PATH_SIDE)
set paths [find_timing_paths -path_delay $side -from [get_pins -hierarchical $::env(PATH_FROM)] \
             -to [get_pins -hierarchical $::env(PATH_TO)] -group_path_count 1]
if {[llength $paths] == 0} {
  error "no path from $::env(PATH_FROM) to $::env(PATH_TO)"
}
set path [lindex $paths 0]
set stages 0
set hold_cells 0
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  incr stages
  if {[regexp {^hold} [get_full_name [get_cells -of_objects $pin]]]} {
    incr hold_cells
  }
}
puts [format "path: %s slack %.1f ps, %d stages, %d hold buffers, %s to %s" $side [get_property $path slack] \
        [expr {$stages - 1}] $hold_cells [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
