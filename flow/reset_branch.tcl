# Planned reset branch to the slices

# The reset register drives a short net to the root of the branch and to a
# buffer that takes over the register's other loads, which repair then
# buffers freely. The root drives a trunk down the slices' west
# edges, and a leaf beside each slice's rst_n pin drives that pin alone. Each
# cell is placed from the slices' pin places, so the slices see the same
# arrival from one build to the next, where repair's own tree moved the
# earliest arrival at a slice's rst_n by up to 106 ps.

proc branch_cell {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    error "reset_branch: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc branch_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Count the inverters between a net and the register's output through
# buffers and inverters
proc inversions_to {net source} {
  set count 0
  while {$net != $source} {
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver == {}} {
      error "reset_branch: [$net getName] has no driver on the way to [$source getName]"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV)} $master -> kind]} {
      error "reset_branch: [$net getName] is driven by $master, not a buffer or inverter"
    }
    if {$kind == "INV"} {
      incr count
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $count
}

proc plan_reset_branch {} {
  global reset_branch_register reset_branch_pin reset_branch_gap block_masters
  global reset_branch_buffer reset_branch_inverter reset_branch_leaf reset_branch_rest reset_branch_cells
  set block [ord::get_db_block]

  # Find the register, the slices and their reset pins
  set register {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] &&
        [string match $reset_branch_register [string map {\\ {}} [$inst getName]]]} {
      lappend register $inst
    }
  }
  if {[llength $register] != 1} {
    error "reset_branch: [llength $register] registers match $reset_branch_register"
  }
  set output [$register findITerm QN]
  set register_net [$output getNet]
  set pins {}
  set west {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $block_masters} {
      set pin [$inst findITerm $reset_branch_pin]
      if {$pin == "NULL" || [$pin getNet] == "NULL"} {
        error "reset_branch: [$inst getName] has no $reset_branch_pin on a net"
      }
      lappend pins $pin
      lappend west [[$inst getBBox] xMin]
    }
  }
  if {[llength $pins] == 0} {
    error "reset_branch: no block pins named $reset_branch_pin"
  }

  # Each pin must see the register's output through buffers alone, or through
  # inverters alone in the same number
  set parities [lsort -unique [lmap pin $pins {expr {[inversions_to [$pin getNet] $register_net] % 2}}]]
  if {[llength $parities] != 1} {
    error "reset_branch: the slices' $reset_branch_pin pins differ in polarity"
  }
  set root_master [expr {$parities ? $reset_branch_inverter : $reset_branch_buffer}]

  # Stand the branch in a column west of the slices, the register and the
  # root midway between the highest and the lowest pin
  set x [expr {[tcl::mathfunc::min {*}$west] - [ord::microns_to_dbu $reset_branch_gap]}]
  set ys [lmap pin $pins {expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}}]
  set middle [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  set row [ord::microns_to_dbu 0.27]
  set register_width [[$register getMaster] getWidth]
  $register setLocation [expr {$x - $register_width / 2}] $middle
  $register setPlacementStatus PLACED

  # Split the register's net between the root and the buffer of its other loads
  set rest [branch_cell reset_branch_rest $reset_branch_rest $x [expr {$middle - 2 * $row}]]
  set source [branch_net reset_branch_source]
  $output disconnect
  $output connect $source
  [$rest findITerm A] connect $source
  [$rest findITerm Y] connect $register_net
  set root [branch_cell reset_branch_root $root_master $x [expr {$middle + 2 * $row}]]
  set trunk [branch_net reset_branch_trunk]
  [$root findITerm A] connect $source
  [$root findITerm Y] connect $trunk
  set reset_branch_cells [list $register $rest $root]
  set nets [list $trunk]

  # Give each slice's pin a leaf level with it
  foreach pin $pins y $ys {
    set slice [[$pin getInst] getName]
    set leaf [branch_cell reset_branch_leaf_$slice $reset_branch_leaf $x $y]
    set net [branch_net reset_branch_$slice]
    $pin disconnect
    $pin connect $net
    [$leaf findITerm A] connect $trunk
    [$leaf findITerm Y] connect $net
    lappend reset_branch_cells $leaf
    lappend nets $net
  }

  # Hold every cell and net of the branch through the repairs. The register
  # and its output net stay open to the scan order stage, which restitches
  # the register's scan input and the chain's next link from its output.
  foreach object [concat [lrange $reset_branch_cells 1 end] $nets] {
    $object setDoNotTouch 1
  }
  puts "reset_branch: [llength $pins] $reset_branch_pin pins fed from [$register getName] through $root_master and\
    $reset_branch_leaf at x [ord::dbu_to_microns $x] um"
}

# Hold the branch where detailed placement put it
proc fix_reset_branch {} {
  global reset_branch_cells
  foreach inst $reset_branch_cells {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts "reset_branch: [$inst getName] [[$inst getMaster] getName] at\
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
  }
}
