# Scan stitching by location

source [file dirname [info script]]/setup.tcl
if {[info exists ::env(SPARE_PLAN)] && $::env(SPARE_PLAN) != ""} {
  load_stage 7_spares
} else {
  load_stage 7_global_place
}

set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port == "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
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

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc drop_dead_drivers {net} {
  if {$net == "NULL" || [loads $net] > 0} {
    return
  }
  set inputs {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] != "NULL" && [loads [$other getNet]] > 0} {
        return
      }
    }
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] != "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    drop_dead_drivers $input
  }
}

proc distance {inst point} {
  lassign [center $inst] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

proc port_point {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a band as a snake: strips of the given width across the band, each
# walked along the band and back.
proc snake {flops axis strip} {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    if {$axis == "x"} {
      lappend keyed [list [expr {$x / $strip}] $y $inst]
    } else {
      lappend keyed [list [expr {$y / $strip}] $x $inst]
    }
  }
  set ordered {}
  set direction -decreasing
  foreach group [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]] {
    set members [lsearch -all -inline -index 0 $keyed $group]
    foreach entry [lsort -real $direction -index 1 $members] {
      lappend ordered [lindex $entry 2]
    }
    set direction [expr {$direction == "-decreasing" ? "-increasing" : "-decreasing"}]
  }
  return $ordered
}

# Scan flops of this level, by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [center $inst] $inst]
  }
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "scan: only $count scan flops"
}

# Split the flops into bands of equal count: across the height in the slice,
# whose chains run from the west edge to the east edge, and across the width
# in the top. A top chain starts and ends on the registers nearest the north
# edge, so that no scan port path crosses the die.
if {$scan_chain_order == "west_to_east"} {
  set sorted [lsort -real -decreasing -index {0 1} $flops]
  set walk_axis x
} else {
  set by_height [lsort -real -decreasing -index {0 1} $flops]
  set north [lmap entry [lrange $by_height 0 [expr {2 * $scan_chains - 1}]] {lindex $entry 1}]
  set sorted [lsort -real -index {0 0} [lrange $by_height [expr {2 * $scan_chains}] end]]
  set count [llength $sorted]
  set walk_axis y
}
set strip [ord::microns_to_dbu $scan_strip_width]
set chain_file [open $run_dir/scan_chains.txt w]
puts $chain_file "# Scan chains in shift order, from the flop next to scan_in to the one that drives scan_out"
puts $chain_file "# Each flop shifts in the inverse of its SI, so the data inverts once a flop"
set scan_enable [$block findNet scan_en]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set band [lmap entry [lrange $sorted $first $last] {lindex $entry 1}]
  set scan_in "scan_in\[[expr {$scan_port_first + $chain}]\]"
  set scan_out "scan_out\[[expr {$scan_port_first + $chain}]\]"

  if {$walk_axis == "x"} {
    # Take the flops nearest the two ports as the ends of the chain
    set start [lindex [lsort -real -index 0 [lmap inst $band {list [distance $inst [port_point $scan_in]] $inst}]] 0 1]
    set band [lsearch -all -inline -not -exact $band $start]
    set end [lindex [lsort -real -index 0 [lmap inst $band {list [distance $inst [port_point $scan_out]] $inst}]] 0 1]
    set band [lsearch -all -inline -not -exact $band $end]
    set order [concat [list $start] [snake $band x $strip] [list $end]]
  } else {
    set start [lindex [lsort -real -index 0 [lmap inst $north {list [distance $inst [port_point $scan_in]] $inst}]] 0 1]
    set north [lsearch -all -inline -not -exact $north $start]
    set end [lindex [lsort -real -index 0 [lmap inst $north {list [distance $inst [port_point $scan_out]] $inst}]] 0 1]
    set north [lsearch -all -inline -not -exact $north $end]

    # Down the western half of the band and up its eastern half
    set middle [lindex [lsort -real [lmap inst $band {lindex [center $inst] 0}]] [expr {[llength $band] / 2}]]
    set down [lmap inst $band {expr {[lindex [center $inst] 0] < $middle ? $inst : [continue]}}]
    set up [lmap inst $band {expr {[lindex [center $inst] 0] >= $middle ? $inst : [continue]}}]
    set order [concat [list $start] [lreverse [snake $down y $strip]] [snake $up y $strip] [list $end]]
  }

  # Link scan_in, each flop's QN to the next SI, the last QN to scan_out
  set previous [port_net $scan_in]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set port [$block findBTerm $scan_out]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous

  # Drop the tie cell and buffers that held scan_out low in the netlist
  drop_dead_drivers $tied

  puts $chain_file "chain $chain $scan_in $scan_out [llength $order]"
  foreach inst $order {
    puts $chain_file [string map {\\ ""} [$inst getName]]
  }
  puts "scan: chain $chain from $scan_in to $scan_out through [llength $order] flops"
}
close $chain_file

save_stage 8_scan_stitch
