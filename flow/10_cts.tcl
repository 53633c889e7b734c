# Clock tree

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
load_stage 9_detail_place
set_wire_values
set_dont_use $dont_use
estimate_parasitics -placement

# Take the memories' clock pins off the clock net. Left on it, the tree
# builder gives them a tree of their own that reaches them well before the
# registers, which costs hold buffers on every memory input.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $memory_master} {
    continue
  }
  foreach pin_name $memory_clock_pins {
    set pin [$inst findITerm $pin_name]
    lappend held [list $pin [$pin getNet]]
    $pin disconnect
  }
}
puts "clock: [llength $held] memory clock pins held off the tree"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Give each memory a leaf buffer of its own, fed from the nearest net of the
# ungated tree that feeds leaf buffers, so that the memories are clocked with
# the registers around them
proc clock_cell {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk the ungated tree through buffers and inverters, and list each upright
# net that drives a leaf buffer, with the places of its leaf buffers
proc leaf_parents {root} {
  set parents {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set leaf_buffers {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![clock_cell $inst]} {
        continue
      }
      set flip [string match *INV* [[$inst getMaster] getName]]
      set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      set next [$output getNet]
      if {$next == "NULL"} {
        continue
      }
      lappend queue [list $next [expr {$inverted ^ $flip}]]
      foreach load [$next getITerms] {
        if {[$load isInputSignal] && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
          lappend leaf_buffers $inst
          break
        }
      }
    }
    if {[llength $leaf_buffers] > 0 && !$inverted} {
      lappend parents [list $net $leaf_buffers]
    }
  }
  return $parents
}

set parents {}
foreach root [lsort -unique [lmap entry $held {lindex $entry 1}]] {
  lappend parents {*}[leaf_parents $root]
}
if {[llength $held] > 0 && [llength $parents] == 0} {
  error "clock: no net of the ungated tree feeds a leaf buffer"
}

set memory_pins [dict create]
foreach entry $held {
  set pin [lindex $entry 0]
  dict lappend memory_pins [$pin getInst] $pin
}
set count 0
dict for {memory pins} $memory_pins {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach parent $parents {
    foreach buffer [lindex $parent 1] {
      lassign [center $buffer] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$best == {} || $distance < [lindex $best 0]} {
        set best [list $distance [lindex $parent 0] [$buffer getMaster]]
      }
    }
  }
  lassign $best distance parent master
  set buffer [odb::dbInst_create $block $master clkbuf_memory_$count]
  set net [odb::dbNet_create $block clknet_memory_$count]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  puts [format "clock: %s on clkbuf_memory_%d (%s), fed by %s %.1f um away" [$memory getName] $count \
    [$master getName] [$parent getName] [ord::dbu_to_microns $distance]]
  incr count
}
global_connect
detailed_placement

# Time the ports from the tree's mean arrival, then repair setup and hold at
# both corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency > $run_dir/10_cts_latency.rpt
report_clock_skew >> $run_dir/10_cts_latency.rpt
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

save_stage 10_cts

estimate_parasitics -placement
report_stage 10_cts
