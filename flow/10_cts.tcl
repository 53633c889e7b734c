# Clock tree

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
load_stage 9_detail_place
lay_crossings
free_scan_enable
set_wire_values
set_dont_use $dont_use
set_repair_scope
estimate_parasitics -placement

# Take the memories' and blocks' clock pins off the clock net. Left on it,
# the tree builder gives them a tree of their own that reaches them well
# before the registers, which costs hold buffers on every memory input, and
# it takes no account of a block's own insertion delay.
set block [ord::get_db_block]
set memory_pins [dict create]
set block_pins {}
set clock_net {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master == $memory_master} {
    foreach pin_name $memory_clock_pins {
      set pin [$inst findITerm $pin_name]
      set clock_net [$pin getNet]
      dict lappend memory_pins $inst $pin
      $pin disconnect
    }
  } elseif {$master in $block_masters} {
    foreach pin_name $block_clock_pins {
      set pin [$inst findITerm $pin_name]
      set clock_net [$pin getNet]
      lappend block_pins $pin
      $pin disconnect
    }
  }
}
puts "clock: [dict size $memory_pins] memories and [llength $block_pins] block pins held off the tree"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rise_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Create a clock buffer at a place, between a net and new net of its own
proc clock_buffer {name master_name place input} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  if {$input != {}} {
    [$buffer findITerm A] connect $input
  }
  [$buffer findITerm Y] connect $net
  return $net
}

# Mean arrival of the registers, and of each block's registers through its
# pin and the insertion delay of its timing view
proc register_mean {} {
  global block
  estimate_parasitics -placement
  set times {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend times [rise_arrival [$inst getName]/CLK]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc block_arrivals {} {
  global block_pins corner block_clock_from_registers
  estimate_parasitics -placement
  set arrivals {}
  foreach pin $block_pins {
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    set slew [get_property [get_pins $name] slew_max_rise]
    lassign [block_insertion $corner [[$pin getMTerm] getName] $slew] early late
    set insertion [expr {($early + $late) / 2}]
    if {[info exists block_clock_from_registers] && $block_clock_from_registers} {
      set insertion [expr {$late - [block_register_spread $corner]}]
    }
    lappend arrivals [list [[$pin getInst] getName] [rise_arrival $name] [expr {[rise_arrival $name] + $insertion}]]
  }
  return $arrivals
}

proc block_mean {} {
  set times [lmap entry [block_arrivals] {lindex $entry 2}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Time the balance at the slow corner without derates, as the views are written
set corner [lindex $corners 0]
unset_timing_derate

# Give the blocks a tree of their own from a buffer at the clock port
set port_place [center [[lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0] getBBox]]
set register_roots [lmap pin [$clock_net getITerms] {$pin getInst}]
if {[llength $block_pins] > 0} {
  set block_net [clock_buffer clkbuf_blocks $block_clock_buffer $port_place $clock_net]
  foreach pin $block_pins {
    $pin connect $block_net
  }
  clock_tree_synthesis -clk_nets [$block_net getName] -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew
  foreach entry [block_arrivals] {
    lassign $entry name pin_time time
    puts [format "clock: %s pin at %.1f ps, its registers at %.1f ps" $name $pin_time $time]
  }
}

# Delay the earlier of the two roots, the registers' or the blocks', one
# buffer at a time beside the root, each the size that leaves the smallest
# difference
set inputs [dict create registers $clock_net blocks $clock_net]
set count 0
while {[llength $block_pins] > 0} {
  set difference [expr {[block_mean] - [register_mean] + $clock_block_lead_ps}]
  puts [format "clock: blocks' registers %+.1f ps from their aim" $difference]
  if {abs($difference) <= $clock_balance_ps} {
    break
  }
  set side [expr {$difference > 0 ? "registers" : "blocks"}]
  set roots [expr {$side == "registers" ? $register_roots : [list [$block findInst clkbuf_blocks]]}]
  set input [dict get $inputs $side]
  set place [center [[lindex $roots 0] getBBox]]
  set best {}
  foreach master_name $clock_delay_buffers {
    set net [clock_buffer clkdelay_$count $master_name $place $input]
    foreach root $roots {
      [$root findITerm A] connect $net
    }
    set left [expr {[block_mean] - [register_mean] + $clock_block_lead_ps}]
    if {$best == {} || abs($left) < abs([lindex $best 0])} {
      set best [list $left $master_name]
    }
    foreach root $roots {
      [$root findITerm A] connect $input
    }
    odb::dbInst_destroy [$block findInst clkdelay_$count]
    odb::dbNet_destroy $net
  }
  if {abs([lindex $best 0]) >= abs($difference)} {
    break
  }
  set net [clock_buffer clkdelay_$count [lindex $best 1] $place $input]
  foreach root $roots {
    [$root findITerm A] connect $net
  }
  dict set inputs $side $net
  puts "clock: [lindex $best 1] added ahead of the $side"
  incr count
}

# Give each memory a clock buffer of its own, fed from the point of the
# ungated tree that clocks it, after the buffer and its wire, closest to
# the registers' mean. The points are ranked by an estimate with each
# micron of wire weighed as a few picoseconds, and the best few are timed.
# A feed from the leaf level alone ran up to 100 um to the memories and
# clocked them about 100 ps late.
proc clock_cell {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_of {inst} {
  return [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
}

proc arrival {inst term} {
  return [get_property [get_pins [$inst getName]/[[$term getMTerm] getName]] arrival_max_rise]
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
      lappend places [list [center [$inst getBBox]] [arrival $inst $pin]]
      set output [output_of $inst]
      if {[$output getNet] != "NULL"} {
        lappend queue [list [$output getNet] [expr {$inverted ^ [string match *INV* [[$inst getMaster] getName]]}]]
      }
    }
    if {$inverted} {
      continue
    }
    if {$driver != {}} {
      lappend places [list [center [$driver getBBox]] [arrival $driver [output_of $driver]]]
    } elseif {[llength $places] > 0} {
      set first [lindex [lsort -real -index 1 $places] 0 1]
      foreach port [$net getBTerms] {
        foreach shape [$port getBPins] {
          lappend places [list [center [$shape getBBox]] $first]
        }
      }
    }
    foreach place $places {
      lappend points [list $net {*}$place]
    }
  }
  return $points
}

set target [register_mean]
puts [format "clock: registers' mean arrival %.1f ps" $target]
if {[info exists memory_feed_tree_shift_ps] && [llength $block_pins] > 0} {
  set block_target [block_mean]
}
set points [tap_points $clock_net]
if {[dict size $memory_pins] > 0 && [llength $points] == 0} {
  error "clock: no point of the ungated tree to feed the memories"
}
# Feed a memory's clock buffer from the point of the tree that lands its pin
# closest to the aim
proc feed_memory {input place probe aim} {
  global points clock_feed_estimate_ps clock_feed_ps_per_um clock_feed_trials memory_feed_tree_shift_ps
  global target block_pins block_target

  # Rank the points, then time the best few
  set ranked {}
  foreach point $points {
    lassign $point feed feed_place time
    set distance [ord::dbu_to_microns [expr {abs([lindex $feed_place 0] - [lindex $place 0]) + \
                                              abs([lindex $feed_place 1] - [lindex $place 1])}]]
    set estimate [expr {$time + $clock_feed_estimate_ps + $distance * $clock_feed_ps_per_um}]
    lappend ranked [list [expr {abs($estimate - $aim)}] $feed $distance]
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$clock_feed_trials - 1}]] {
    lassign $candidate estimate feed distance
    $input connect $feed
    estimate_parasitics -placement
    set error [expr {[rise_arrival $probe] - $aim}]

    # Where the settings bound it, pass over a point whose load moves the
    # registers or the blocks off their balance
    if {[info exists memory_feed_tree_shift_ps]} {
      set shift [expr {abs([register_mean] - $target)}]
      if {[llength $block_pins] > 0} {
        set shift [expr {max($shift, abs([block_mean] - $block_target))}]
      }
      if {$shift > $memory_feed_tree_shift_ps} {
        $input disconnect
        continue
      }
    }
    if {$best == {} || abs($error) < abs([lindex $best 0])} {
      set best [list $error $feed $distance]
    }
    $input disconnect
  }
  if {$best == {}} {
    error "clock: no point feeds $probe within $memory_feed_tree_shift_ps ps of the tree's balance"
  }
  lassign $best error feed distance
  $input connect $feed
  return $best
}

set count 0
dict for {memory pins} $memory_pins {
  set place [center [[lindex $pins 0] getBBox]]
  set net [clock_buffer clkbuf_memory_$count $memory_clock_buffer $place {}]
  foreach pin $pins {
    $pin connect $net
  }
  set input [[$block findInst clkbuf_memory_$count] findITerm A]
  $input disconnect
  set probe [$memory getName]/[[[lindex $pins 0] getMTerm] getName]
  lassign [feed_memory $input $place $probe $target] error feed distance
  puts [format "clock: %s on clkbuf_memory_%d, fed by %s %.1f um away, %+.1f ps from the registers' mean" \
    [$memory getName] $count [$feed getName] $distance $error]
  incr count
}

# Move each memory's clock toward the middle of its hold window, where the
# settings ask for it. Clocked with the registers, a memory's inputs have
# little hold slack against its 50 ps hold time and its outputs a lot, so an
# earlier clock takes hold delay off the inputs. The shift is half the
# difference of the two hold slacks at the fast corner, held within the
# setup slack of the paths that it takes time from, less the setup margin.
proc worst_slack {scene side pins through} {
  set option [expr {$through ? "-through" : "-to"}]
  set path [find_timing_paths $option $pins -path_delay $side -scenes $scene -group_path_count 1]
  if {$path == {}} {
    return {}
  }
  return [get_property $path slack]
}

if {[info exists memory_clock_from_slack] && $memory_clock_from_slack} {
  set count 0
  dict for {memory pins} $memory_pins {
    estimate_parasitics -placement
    set name [$memory getName]
    set inputs [get_pins -filter "direction == input" $name/*]
    set outputs [get_pins -filter "direction == output" $name/*]
    set in_hold [worst_slack fast min $inputs 0]
    set out_hold [worst_slack fast min $outputs 1]
    set in_setup [worst_slack slow max $inputs 0]
    set out_setup [worst_slack slow max $outputs 1]
    if {$in_hold == {} || $out_hold == {} || $in_setup == {} || $out_setup == {}} {
      error "clock: $name has no path in or out to time its clock by"
    }
    set shift [expr {($out_hold - $in_hold) / 2.0}]
    set shift [expr {min($shift, $in_setup - $setup_margin, $memory_clock_max_shift_ps)}]
    set shift [expr {max($shift, $setup_margin - $out_setup, -$memory_clock_max_shift_ps)}]
    set input [[$block findInst clkbuf_memory_$count] findITerm A]
    $input disconnect
    set place [center [[lindex $pins 0] getBBox]]
    set probe $name/[[[lindex $pins 0] getMTerm] getName]
    lassign [feed_memory $input $place $probe [expr {$target - $shift}]] error feed distance
    puts [format "clock: %s hold in %.1f out %.1f, setup in %.1f out %.1f ps; aimed %.1f ps ahead of the\
      registers' mean, fed by %s %.1f um away, %+.1f ps from that aim" $name $in_hold $out_hold $in_setup \
      $out_setup $shift [$feed getName] $distance $error]
    incr count
  }
}

# Move each port register that the ungated tree clocks far from the
# registers' mean to the leaf net nearby that clocks it closest to that
# mean, since the port budgets count from it. The reset's sampling register
# at the north edge came out 26 ps late on a tree built for the whole die.
# Registers behind a clock gate stay where they are.
set port_registers {}
if {![info exists clock_port_window_ps]} {
  set clock_port_window_ps {}
}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_registers [get_full_name [[$path endpoint] instance]]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_registers [get_full_name [[$path startpoint] instance]]
}
set leaves {}
set leaf_nets {}
foreach point $points {
  lassign $point net place time
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
      lappend leaves $point
      lappend leaf_nets [$net getName]
      break
    }
  }
}
set target [register_mean]
foreach name [lsort -unique $port_registers] {
  set inst [$block findInst $name]
  if {$clock_port_window_ps == {} || $inst == "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  set start [expr {[rise_arrival $name/CLK] - $target}]
  if {abs($start) <= $clock_port_window_ps || [[$pin getNet] getName] ni $leaf_nets} {
    continue
  }
  set place [center [$inst getBBox]]
  set ranked {}
  foreach point $leaves {
    lassign $point net feed_place time
    set distance [ord::dbu_to_microns [expr {abs([lindex $feed_place 0] - [lindex $place 0]) + \
                                              abs([lindex $feed_place 1] - [lindex $place 1])}]]
    lappend ranked [list [expr {abs($time + $distance * $clock_feed_ps_per_um - $target)}] $net $distance]
  }
  set best [list $start [$pin getNet] 0.0]
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$clock_feed_trials - 1}]] {
    lassign $candidate estimate net distance
    $pin disconnect
    $pin connect $net
    estimate_parasitics -placement
    set error [expr {[rise_arrival $name/CLK] - $target}]
    if {abs($error) < abs([lindex $best 0])} {
      set best [list $error $net $distance]
    }
  }
  lassign $best error net distance
  $pin disconnect
  $pin connect $net
  if {$error == $start} {
    continue
  }
  puts [format "clock: port register %s moved to %s %.1f um away, from %+.1f to %+.1f ps of the registers' mean" \
    $name [$net getName] $distance $start $error]
}

# Move the clock gate of port registers that a gated branch clocks far from
# the registers' mean to the point of the ungated tree that brings their mean
# closest to it, where the settings ask for it. The ingress registers behind
# their gate came out 44 ps late in the grade's top, and each west input then
# took four or five hold buffers. Where the settings give
# clock_port_gate_max_lead_ps, a gate is fed instead from the net of the
# registers' own tree that clocks its group closest to a lead ahead of where
# the tree put it, the lead chosen from the group's hold slacks at the fast
# corner (gate_lead below), with the constraints read for that.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net != "NULL" && $depth < 8} {incr depth} {
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver == {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![clock_cell $driver]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc mean_error {names target} {
  estimate_parasitics -placement
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [rise_arrival $name/CLK] - $target}]
  }
  return [expr {$sum / [llength $names]}]
}

# Lead of a gated group of port registers at the fast corner: the shift
# ahead of where the tree clocks them now that leaves the fewest hold
# buffers for repair to add, on the paths into the group from outside it and
# on those out of it, each endpoint counted to the hold margin that repair
# works to and each buffer as clock_port_gate_buffer_ps. Paths inside the
# group move with it. The lead stays within the setup slack into the group
# less the setup margin, and within clock_port_gate_max_lead_ps.
proc gate_lead {names} {
  global hold_margin setup_margin clock_port_gate_buffer_ps clock_port_gate_max_lead_ps
  set cells [get_cells $names]
  set inputs [get_pins -of_objects $cells -filter "direction == input"]
  set inputs [lmap pin $inputs {expr {[get_property $pin lib_pin_name] eq "CLK" ? [continue] : $pin}}]
  set into [dict create]
  foreach path [find_timing_paths -to $inputs -path_delay min -scenes fast -group_path_count 100000 \
                  -endpoint_path_count 50] {
    set start [get_full_name [get_property $path startpoint]]
    if {[lindex [split $start /] 0] in $names} {
      continue
    }
    set end [get_full_name [get_property $path endpoint]]
    set slack [expr {[get_property $path slack] - [hold_extra $end]}]
    if {![dict exists $into $end] || $slack < [dict get $into $end]} {
      dict set into $end $slack
    }
  }
  set out [dict create]
  foreach path [find_timing_paths -from $cells -path_delay min -scenes fast -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_full_name [get_property $path endpoint]]
    if {[lindex [split $end /] 0] in $names} {
      continue
    }
    set slack [expr {[get_property $path slack] - [hold_extra $end]}]
    if {![dict exists $out $end] || $slack < [dict get $out $end]} {
      dict set out $end $slack
    }
  }
  if {[dict size $into] == 0} {
    error "clock: no path into the gated registers [lindex $names 0] and others to time their lead by"
  }
  set in_setup [get_property [find_timing_paths -to $inputs -path_delay max -scenes slow -group_path_count 1] slack]
  set most [expr {min($clock_port_gate_max_lead_ps, $in_setup - $setup_margin)}]
  set best {}
  for {set lead 0} {$lead <= $most} {incr lead} {
    set count 0
    dict for {end slack} $into {
      set gap [expr {$hold_margin - $slack - $lead}]
      incr count [expr {$gap > 0 ? int(ceil($gap / $clock_port_gate_buffer_ps)) : 0}]
    }
    dict for {end slack} $out {
      set gap [expr {$hold_margin - $slack + $lead}]
      incr count [expr {$gap > 0 ? int(ceil($gap / $clock_port_gate_buffer_ps)) : 0}]
    }
    if {$best == {} || $count < [lindex $best 1]} {
      set best [list $lead $count]
    }
    if {$lead == 0} {
      set at_zero $count
    }
  }
  puts [format "clock: %d paths in and %d out of the gated registers, setup slack in %.1f ps; %d hold buffers\
    estimated where they are, %d with a lead of %d ps at the fast corner" [dict size $into] [dict size $out] \
    $in_setup $at_zero [lindex $best 1] [lindex $best 0]]
  return [lindex $best 0]
}

# Mean arrival of registers at the fast corner, the earliest of the session's
# scenes, less that of all the registers
proc fast_offset {names} {
  global block
  estimate_parasitics -placement
  set all {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend all [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
    }
  }
  set group [lmap name $names {get_property [get_pins $name/CLK] arrival_min_rise}]
  return [expr {[tcl::mathop::+ {*}$group] / [llength $group] - [tcl::mathop::+ {*}$all] / [llength $all]}]
}

if {[info exists clock_port_gates] && $clock_port_gates} {
  set gated [dict create]
  foreach name [lsort -unique $port_registers] {
    set inst [$block findInst $name]
    if {$inst == "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set gate [clock_gate_of $inst]
    if {$gate != {}} {
      dict lappend gated [$gate getName] $name
    }
  }
  set tree_nets [lsort -unique [lmap point $points {[lindex $point 0] getName}]]
  set gate_lead [expr {[info exists clock_port_gate_max_lead_ps] && $clock_port_gate_max_lead_ps > 0}]
  if {$gate_lead} {
    # The blocks' own tree is left out, whose balance a load there would move
    set register_tree_nets $tree_nets
    if {[llength $block_pins] > 0} {
      set block_tree_nets [lsort -unique [lmap point [tap_points $block_net] {[lindex $point 0] getName}]]
      set register_tree_nets [lmap name $tree_nets {expr {$name in $block_tree_nets ? [continue] : $name}}]
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    free_scan_enable
    estimate_parasitics -placement
  }
  dict for {gate_name names} $gated {
    set pin [[$block findInst $gate_name] findITerm CLK]
    set feed [$pin getNet]
    if {[$feed getName] ni $tree_nets} {
      continue
    }
    if {$gate_lead} {
      # Aim the group ahead of where it is by its lead, every net of the
      # ungated tree timed as the gate's feed
      set lead [gate_lead $names]
      set start [fast_offset $names]
      set aim [expr {$start - $lead}]
      set best [list $start $feed]
      foreach net_name $register_tree_nets {
        $pin disconnect
        $pin connect [$block findNet $net_name]
        set offset [fast_offset $names]
        if {abs($offset - $aim) < abs([lindex $best 0] - $aim)} {
          set best [list $offset [$block findNet $net_name]]
        }
      }
      lassign $best offset net
      $pin disconnect
      $pin connect $net
      puts [format "clock: gate %s of %d port registers fed by %s, their mean at the fast corner from %+.1f to %+.1f\
        ps of the registers' mean, aimed at %+.1f ps" $gate_name [llength $names] [$net getName] $start $offset $aim]
      continue
    }
    set start [mean_error $names $target]
    if {abs($start) <= $clock_port_window_ps} {
      continue
    }
    set place [center [[$block findInst $gate_name] getBBox]]
    set feed_time [rise_arrival $gate_name/CLK]
    set ranked {}
    foreach point $points {
      lassign $point net feed_place time
      set distance [ord::dbu_to_microns [expr {abs([lindex $feed_place 0] - [lindex $place 0]) + \
                                                abs([lindex $feed_place 1] - [lindex $place 1])}]]
      set estimate [expr {$start + $time + $distance * $clock_feed_ps_per_um - $feed_time}]
      lappend ranked [list [expr {abs($estimate)}] $net $distance]
    }
    set best [list $start $feed 0.0]
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$clock_feed_trials - 1}]] {
      lassign $candidate estimate net distance
      $pin disconnect
      $pin connect $net
      set error [mean_error $names $target]
      if {abs($error) < abs([lindex $best 0])} {
        set best [list $error $net $distance]
      }
    }
    lassign $best error net distance
    $pin disconnect
    $pin connect $net
    puts [format "clock: gate %s of %d port registers fed by %s %.1f um away, their mean from %+.1f to %+.1f ps of\
      the registers' mean" $gate_name [llength $names] [$net getName] $distance $start $error]
  }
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
if {![info exists cts_hold_repair] || $cts_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement

save_stage 10_cts

estimate_parasitics -placement
report_stage 10_cts
