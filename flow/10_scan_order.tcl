# Scan order by clock-tree leaf

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 10_cts
lay_crossings
free_scan_enable
set_wire_values

set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Buffers and the inverters that repair puts on a net in pairs
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc input_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return $term
    }
  }
  error "scan: [$inst getName] has no input"
}

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net == "NULL"} {
    error "scan: [$inst getName] has no clock"
  }
  return [$net getName]
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

# Follow an SI pin back through buffers to the pin or port that feeds it,
# marked when an odd number of inverters stands between them
proc link_source {inst} {
  set net [[$inst findITerm SI] getNet]
  set mark ""
  while {$net != "NULL"} {
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver == {}} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] == 1 ? "[[lindex $ports 0] getName]$mark" : {}}]
    }
    set source [$driver getInst]
    if {![is_buffer $source]} {
      return "[$source getName]/[[$driver getMTerm] getName]$mark"
    }
    if {[regexp {^(INV|CKINV)} [[$source getMaster] getName]]} {
      set mark [expr {$mark == "" ? " inverted" : ""}]
    }
    set net [[input_of $source] getNet]
  }
  return {}
}

# Remove the buffers that fed a net which has no load left
proc drop_dead_buffers {net} {
  set removed 0
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        return $removed
      }
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver == {} || ![is_buffer $driver]} {
      return $removed
    }
    set next [[input_of $driver] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return $removed
}

# Connect each flop after the first to the QN of the one before it
proc link_chains {chains} {
  foreach chain $chains {
    set flops [dict get $chain flops]
    foreach previous [lrange $flops 0 end-1] inst [lrange $flops 1 end] {
      [$inst findITerm SI] connect [output_net $previous]
    }
  }
}

# Take every link after each chain's first flop apart, with its buffers
proc unlink_chains {chains} {
  set removed 0
  foreach chain $chains {
    foreach inst [lrange [dict get $chain flops] 1 end] {
      set pin [$inst findITerm SI]
      set net [$pin getNet]
      $pin disconnect
      incr removed [drop_dead_buffers $net]
    }
  }
  return $removed
}

# Hold slack of every chain's SI pins at the fast corner, in ps
proc scan_hold {chains} {
  estimate_parasitics -placement
  set pins {}
  foreach chain $chains {
    foreach inst [dict get $chain flops] {
      lappend pins [get_pins [$inst getName]/SI]
    }
  }
  set slacks {}
  foreach path [find_timing_paths -path_delay min -scenes fast -to $pins -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend slacks [get_property $path slack]
  }
  return $slacks
}

proc hold_summary {slacks} {
  global hold_margin
  set sorted [lsort -real $slacks]
  set failing 0
  set under 0
  set short 0.0
  foreach slack $sorted {
    if {$slack < 0} {
      incr failing
    }
    if {$slack < $hold_margin} {
      incr under
      set short [expr {$short + $hold_margin - $slack}]
    }
  }
  return [format "%d SI pins, worst %.1f ps, median %.1f ps, %d under 0 ps, %d under the %s ps margin,\
    %.0f ps short of it in all" [llength $sorted] [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] \
    $failing $under $hold_margin $short]
}

# Links between flops on different leaves, and the links' length in um
proc link_figures {chains} {
  set crossings 0
  set length 0
  foreach chain $chains {
    set flops [dict get $chain flops]
    foreach previous [lrange $flops 0 end-1] inst [lrange $flops 1 end] {
      if {[leaf_of $previous] ne [leaf_of $inst]} {
        incr crossings
      }
      incr length [distance [center $previous] [center $inst]]
    }
  }
  return [list $crossings [ord::dbu_to_microns $length]]
}

# Shorten an open path of points from an entry point to an exit point by
# reversing stretches of it, and give the new order as indices. An empty
# exit leaves the path's end free.
proc shorten {entry points exit} {
  set count [llength $points]
  set order {}
  for {set index 0} {$index < $count} {incr index} {
    lappend order $index
  }
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set first 0} {$first < $count - 1} {incr first} {
      for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
        set before [expr {$first == 0 ? $entry : [lindex $points [expr {$first - 1}]]}]
        set after [expr {$last == $count - 1 ? $exit : [lindex $points [expr {$last + 1}]]}]
        set head [lindex $points $first]
        set tail [lindex $points $last]
        set change [expr {[distance $before $tail] - [distance $before $head]}]
        if {$after != {}} {
          set change [expr {$change + [distance $head $after] - [distance $tail $after]}]
        }
        if {$change < 0} {
          set points [lreplace $points $first $last {*}[lreverse [lrange $points $first $last]]]
          set order [lreplace $order $first $last {*}[lreverse [lrange $order $first $last]]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $order
}

# Order a leaf's flops as a short path from an entry point to an exit
# point, nearest neighbour first
proc short_path {entry members exit} {
  set order {}
  set here $entry
  set left $members
  while {[llength $left] > 0} {
    set best 0
    set best_distance {}
    set index 0
    foreach inst $left {
      set gap [distance $here [center $inst]]
      if {$best_distance == {} || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set inst [lindex $left $best]
    lappend order $inst
    set here [center $inst]
    set left [lreplace $left $best $best]
  }
  return [lmap index [shorten $entry [lmap inst $order {center $inst}] $exit] {lindex $order $index}]
}

proc mean_point {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Read the stitch's chains
set flops_by_name [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops_by_name [string map {\\ ""} [$inst getName]] $inst
  }
}
set chains {}
set handle [open $run_dir/scan_chains_stitched.txt]
foreach line [split [read $handle] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string match "#*" [lindex $words 0]]} {
    continue
  }
  if {[lindex $words 0] eq "chain"} {
    lappend chains [dict create scan_in [lindex $words 2] scan_out [lindex $words 3] flops {}]
    continue
  }
  if {![dict exists $flops_by_name [lindex $words 0]]} {
    error "scan: no scan flop [lindex $words 0] in the layout"
  }
  set chain [lindex $chains end]
  dict lappend chain flops [dict get $flops_by_name [lindex $words 0]]
  lset chains end $chain
}
close $handle

# Check the list against the layout's links, since the stitch's list is a
# copy that must be the one this database was stitched from
foreach chain $chains {
  set expected [dict get $chain scan_in]
  foreach inst [dict get $chain flops] {
    set source [link_source $inst]
    if {$source ne $expected} {
      error "scan: [$inst getName] is fed by '$source', not by '$expected' as the stitch's list says"
    }
    set expected "[$inst getName]/QN"
  }
}
set scan_count [tcl::mathop::+ {*}[lmap chain $chains {llength [dict get $chain flops]}]]
puts "scan: [llength $chains] chains of the stitch read, $scan_count flops"

# Time the links as the tree left them
set report [open $run_dir/scan_order.rpt w]
proc note {text} {
  global report
  puts $report $text
  puts "scan: $text"
}
note "tree: [hold_summary [scan_hold $chains]]"

# Take every link apart and lay it again bare, in the stitch's order.
# The tree stage's hold repair buffered many of the stitch's links, and
# those buffers go with them. Global routing's repair then buffers the
# new links that need it.
set removed [unlink_chains $chains]
link_chains $chains
lassign [link_figures $chains] crossings length
note [format "stitch: %d links across leaves, %.0f um of links, %d link buffers taken out" $crossings $length $removed]
note "stitch: [hold_summary [scan_hold $chains]]"

# Chain, place in it and leaf of each flop
# The first and last flop of a chain stay at its ends, next to its ports,
# and spare flops stay on their chain, so only the others can move.
set chain_of [dict create]
set index_of [dict create]
set leaf [dict create]
set fixed [dict create]
set chain_index 0
foreach chain $chains {
  set flops [dict get $chain flops]
  set index 0
  foreach inst $flops {
    dict set chain_of $inst $chain_index
    dict set index_of $inst $index
    dict set leaf $inst [leaf_of $inst]
    if {$index == 0 || $index == [llength $flops] - 1 || [string match spare_* [$inst getName]]} {
      dict set fixed $inst 1
    }
    incr index
  }
  incr chain_index
}
set chain_count [llength $chains]
set original_chain $chain_of

# Flops of each leaf on each chain
set leaf_counts [dict create]
dict for {inst name} $leaf {
  if {![dict exists $leaf_counts $name]} {
    dict set leaf_counts $name [lrepeat $chain_count 0]
  }
  set counts [dict get $leaf_counts $name]
  lset counts [dict get $chain_of $inst] [expr {[lindex $counts [dict get $chain_of $inst]] + 1}]
  dict set leaf_counts $name $counts
}
set split_before [llength [lmap counts [dict values $leaf_counts] {
  expr {[llength [lsearch -all -exact -not $counts 0]] > 1 ? 1 : [continue]}}]]

# Move each leaf's free flops to the chain that holds most of the leaf
dict for {inst name} $leaf {
  if {[dict exists $fixed $inst]} {
    continue
  }
  set counts [dict get $leaf_counts $name]
  dict set chain_of $inst [lsearch -exact $counts [tcl::mathfunc::max {*}$counts]]
}

proc chain_members {chain_index} {
  global chain_of
  return [dict keys [dict filter $chain_of value $chain_index]]
}

# Shortest distance from a point to the flops of a chain
proc distance_to {point members} {
  set best {}
  foreach inst $members {
    set gap [distance $point [center $inst]]
    if {$best == {} || $gap < $best} {
      set best $gap
    }
  }
  return $best
}

# Move a number of free flops from one chain to another: whole leaves first,
# those that had flops on the receiving chain before, nearest first, then
# part of the nearest leaf that is left
proc move_flops {giver receiver count} {
  global chain_of fixed leaf leaf_counts original_chain
  set receiving [chain_members $receiver]
  set groups [dict create]
  foreach inst [chain_members $giver] {
    if {![dict exists $fixed $inst]} {
      dict lappend groups [dict get $leaf $inst] $inst
    }
  }
  set ranked {}
  dict for {name members} $groups {
    set shared [lindex [dict get $leaf_counts $name] $receiver]
    lappend ranked [list $name [expr {$shared > 0 ? 0 : 1}] [distance_to [mean_point $members] $receiving]]
  }
  set ranked [lsort -integer -index 1 [lsort -integer -index 2 $ranked]]
  set moved {}
  foreach entry $ranked {
    set members [dict get $groups [lindex $entry 0]]
    if {[lindex $entry 1] == 0 && [llength $members] <= $count} {
      foreach inst $members {
        dict set chain_of $inst $receiver
      }
      incr count -[llength $members]
      lappend moved [lindex $entry 0]
    }
    if {$count == 0} {
      return
    }
  }
  foreach entry $ranked {
    if {[lindex $entry 0] in $moved} {
      continue
    }
    set members {}
    foreach inst [dict get $groups [lindex $entry 0]] {
      set away [expr {[dict get $original_chain $inst] == $receiver ? 0 : 1}]
      lappend members [list $inst $away [distance_to [center $inst] $receiving]]
    }
    foreach member [lrange [lsort -integer -index 1 [lsort -integer -index 2 $members]] 0 [expr {$count - 1}]] {
      dict set chain_of [lindex $member 0] $receiver
      incr count -1
    }
    if {$count == 0} {
      return
    }
  }
  error "scan: too few free flops on chain $giver to move"
}

# Bring every chain back to the stitch's length, one boundary between
# neighbouring chains at a time. The stitch cuts the chains as bands in
# order, so chain n borders chain n + 1.
set lengths [lmap chain $chains {llength [dict get $chain flops]}]
for {set boundary 0} {$boundary < $chain_count - 1} {incr boundary} {
  set surplus [expr {[llength [chain_members $boundary]] - [lindex $lengths $boundary]}]
  if {$surplus > 0} {
    move_flops $boundary [expr {$boundary + 1}] $surplus
  } elseif {$surplus < 0} {
    move_flops [expr {$boundary + 1}] $boundary [expr {-$surplus}]
  }
}
set moved_count [llength [lmap inst [dict keys $chain_of] {
  expr {[dict get $chain_of $inst] != [dict get $original_chain $inst] ? 1 : [continue]}}]]

# Order each chain: its leaves in the order the chain met them, the first
# flop's leaf first and the last flop's leaf last, then each leaf as a short
# path. A flop that came from another chain takes the place of the nearest
# flop that was on this chain. Where a chain runs down a band and back up,
# a leaf that spans both halves sits at the turn by that place, so the
# leaves' order is then shortened as a path through their centres.
set ordered {}
set chain_index 0
foreach chain $chains {
  set original [dict get $chain flops]
  set first [lindex $original 0]
  set last [lindex $original end]
  set runs [dict create]
  set places [dict create]
  foreach inst [chain_members $chain_index] {
    if {$inst eq $first || $inst eq $last} {
      continue
    }
    if {[dict get $original_chain $inst] == $chain_index} {
      set place [dict get $index_of $inst]
    } else {
      set best {}
      foreach other $original {
        set gap [distance [center $inst] [center $other]]
        if {$best == {} || $gap < [lindex $best 0]} {
          set best [list $gap [dict get $index_of $other]]
        }
      }
      set place [lindex $best 1]
    }
    set name [dict get $leaf $inst]
    dict lappend runs $name $inst
    dict lappend places $name $place
  }

  set first_leaf [dict get $leaf $first]
  set last_leaf [dict get $leaf $last]
  set middle {}
  dict for {name members} $runs {
    if {$name ne $first_leaf && $name ne $last_leaf} {
      set mean [expr {double([tcl::mathop::+ {*}[dict get $places $name]]) / [llength $members]}]
      lappend middle [list $name $mean]
    }
  }
  set sequence [lmap entry [lsort -real -index 1 $middle] {lindex $entry 0}]

  # Runs as lists of flops, the ends held in place
  set first_run [expr {[dict exists $runs $first_leaf] ? [dict get $runs $first_leaf] : {}}]
  set last_run {}
  if {$first_leaf ne $last_leaf && [dict exists $runs $last_leaf]} {
    set last_run [dict get $runs $last_leaf]
  }
  set centres [lmap name $sequence {mean_point [dict get $runs $name]}]
  set sequence [lmap index [shorten [mean_point [concat [list $first] $first_run]] $centres \
    [mean_point [concat $last_run [list $last]]]] {lindex $sequence $index}]
  set order [list $first]
  set run_list [concat [list $first_run] [lmap name $sequence {dict get $runs $name}] [list $last_run]]
  set run_count [llength $run_list]
  for {set run 0} {$run < $run_count} {incr run} {
    set members [lindex $run_list $run]
    if {[llength $members] == 0} {
      continue
    }
    set exit {}
    if {$run == $run_count - 1} {
      set exit [center $last]
    } else {
      foreach next [lrange $run_list [expr {$run + 1}] end] {
        if {[llength $next] > 0} {
          set exit [mean_point $next]
          break
        }
      }
      if {$exit == {}} {
        set exit [center $last]
      }
    }
    lappend order {*}[short_path [center [lindex $order end]] $members $exit]
  }
  lappend order $last
  if {[llength $order] != [llength [chain_members $chain_index]]} {
    error "scan: chain $chain_index ordered [llength $order] flops of [llength [chain_members $chain_index]]"
  }
  dict set chain flops $order
  lappend ordered $chain
  incr chain_index
}

# Relink the chains in the new order
unlink_chains $chains
link_chains $ordered
foreach chain $ordered {
  set expected [dict get $chain scan_in]
  foreach inst [dict get $chain flops] {
    if {[link_source $inst] ne $expected} {
      error "scan: [$inst getName] is not linked to $expected"
    }
    set expected "[$inst getName]/QN"
  }
}

set split_after 0
set leaf_chains [dict create]
dict for {inst chain_index} $chain_of {
  dict set leaf_chains [dict get $leaf $inst] $chain_index 1
}
dict for {name chains_of_leaf} $leaf_chains {
  if {[dict size $chains_of_leaf] > 1} {
    incr split_after
  }
}
lassign [link_figures $ordered] crossings length
note [format "leaf: %d links across leaves, %.0f um of links, %d flops moved between chains,\
  leaves on more than one chain %d before and %d after" $crossings $length $moved_count $split_before $split_after]
note "leaf: [hold_summary [scan_hold $ordered]]"

# Write the chains in shift order
set chain_file [open $run_dir/scan_chains.txt w]
puts $chain_file "# Scan chains in shift order, from the flop next to scan_in to the one that drives scan_out"
puts $chain_file "# Each flop shifts in the inverse of its SI, so the data inverts once a flop"
puts $chain_file "# Ordered by clock-tree leaf after the tree was built"
set chain_index 0
foreach chain $ordered {
  set flops [dict get $chain flops]
  lassign [link_figures [list $chain]] crossings length
  note [format "chain %d: %d flops, %d leaves, %d links across leaves" $chain_index [llength $flops] \
    [llength [lsort -unique [lmap inst $flops {dict get $leaf $inst}]]] $crossings]
  puts $chain_file "chain $chain_index [dict get $chain scan_in] [dict get $chain scan_out] [llength $flops]"
  foreach inst $flops {
    puts $chain_file [string map {\\ ""} [$inst getName]]
  }
  incr chain_index
}
close $chain_file
close $report

save_stage 10_scan_order

estimate_parasitics -placement
report_stage 10_scan_order
