# Clock tree

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
load_stage 9_detail_place
free_scan_enable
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

# Give each memory a clock buffer of its own, fed from a point of the ungated
# tree that the clock reaches a set lead ahead of the registers' mean, so
# that after the buffer and its wire the memories are clocked with the
# registers. The point is chosen for a short wire and a late arrival, with
# each micron of wire weighed as a few picoseconds. A feed from the leaf
# level alone ran up to 100 um to the memories and clocked them about 100 ps
# late.
proc clock_cell {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_of {inst} {
  return [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
}

proc arrival {inst term} {
  return [get_property [get_pins [$inst getName]/[[$term getMTerm] getName]] arrival_max]
}

# Walk the ungated tree through buffers and inverters, and list the places
# where each upright net can be tapped, its driver and its buffer loads, each
# with the clock's arrival there
proc tap_points {root} {
  set points {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    set places {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![clock_cell $inst]} {
        continue
      }
      lappend places [list [center $inst] [arrival $inst $pin]]
      set output [output_of $inst]
      if {[$output getNet] != "NULL"} {
        lappend queue [list [$output getNet] [expr {$inverted ^ [string match *INV* [[$inst getMaster] getName]]}]]
      }
    }
    if {$driver == {} || $inverted} {
      continue
    }
    lappend places [list [center $driver] [arrival $driver [output_of $driver]]]
    foreach place $places {
      lappend points [list $net {*}$place]
    }
  }
  return $points
}

estimate_parasitics -placement
set register_times {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend register_times [arrival $inst [$inst findITerm CLK]]
  }
}
set latest_feed [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times] - $memory_clock_lead}]

set points {}
foreach root [lsort -unique [lmap entry $held {lindex $entry 1}]] {
  foreach point [tap_points $root] {
    if {[lindex $point 2] <= $latest_feed} {
      lappend points $point
    }
  }
}
if {[llength $held] > 0 && [llength $points] == 0} {
  error "clock: no point of the ungated tree is early enough to feed the memories"
}

set memory_pins [dict create]
foreach entry $held {
  set pin [lindex $entry 0]
  dict lappend memory_pins [$pin getInst] $pin
}
set master [[ord::get_db] findMaster $memory_clock_buffer]
set count 0
dict for {memory pins} $memory_pins {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach point $points {
    lassign $point feed place time
    lassign $place feed_x feed_y
    set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    set cost [expr {[ord::dbu_to_microns $distance] * $memory_feed_ps_per_um + $latest_feed - $time}]
    if {$best == {} || $cost < [lindex $best 0]} {
      set best [list $cost $distance $feed $time]
    }
  }
  lassign $best cost distance feed time
  set buffer [odb::dbInst_create $block $master clkbuf_memory_$count]
  set net [odb::dbNet_create $block clknet_memory_$count]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  puts [format "clock: %s on clkbuf_memory_%d, fed by %s %.1f um away, %.0f ps before the registers' mean" \
    [$memory getName] $count [$feed getName] [ord::dbu_to_microns $distance] [expr {$latest_feed + $memory_clock_lead - $time}]]
  incr count
}
global_connect
detailed_placement

# Time the ports from the tree's mean arrival, then repair setup and hold at
# both corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
free_scan_enable
estimate_parasitics -placement
report_clock_latency > $run_dir/10_cts_latency.rpt
report_clock_skew >> $run_dir/10_cts_latency.rpt
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

save_stage 10_cts

estimate_parasitics -placement
report_stage 10_cts
