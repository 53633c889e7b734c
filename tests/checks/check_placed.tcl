# Placed design: macros, cells and supplies

set def $::env(CHECK_DEF)
set damage [expr {[info exists ::env(CHECK_DAMAGE)] ? $::env(CHECK_DAMAGE) : ""}]
puts "check_placed: $def"

# Read technology, cells, macros and blocks
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
if {[info exists ::env(CHECK_LEFS)]} {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
}
read_def $def

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set faults 0

proc fault {text} {
    global faults
    incr faults
    puts "check_placed: FAIL $text"
}

# Damage a copy in memory, to show that each check fails
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
if {$damage eq "macro" && [llength $macros] >= 2} {
    set first [lindex $macros 0]
    set target [[lindex $macros 1] getBBox]
    $first setPlacementStatus PLACED
    $first setLocation [expr {[$target xMin] + 1}] [$target yMin]
    puts "check_placed: damaged [$first getName] onto [[lindex $macros 1] getName]"
}
if {$damage eq "supply"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "POWER"} {
                $iterm disconnect
                puts "check_placed: damaged [$inst getName]/[[$iterm getMTerm] getName]"
                break
            }
        }
        break
    }
}

# Check each macro: placed, fixed, inside the core, on the grid, upright or mirrored
puts "check_placed: [llength $macros] macros"
set legal_orients {R0 R180 MX MY}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fault "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni $legal_orients} {
        fault "$name has orientation [$inst getOrient]"
    }
}

# Check that no two macros overlap
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fault "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# Check every supply pin of every instance
set unplaced 0
set open_supplies 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
            incr open_supplies
            if {$open_supplies <= 10} {
                fault "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 10} {
    fault "[expr {$open_supplies - 10}] more supply pins are open"
}
if {$unplaced} {
    fault "$unplaced instances are not placed"
}

# Check that both supply nets have a grid
foreach type {POWER GROUND} {
    set nets [lsearch -all -inline -exact -not [lmap net [$block getNets] {
        expr {[$net getSigType] eq $type ? $net : ""}
    }] ""]
    if {![llength $nets]} {
        fault "no $type net"
    }
    foreach net $nets {
        if {![llength [$net getSWires]]} {
            fault "[$net getName] has no grid wires"
        }
    }
}

# Check that the grid reaches every instance
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    if {$net eq "NULL"} continue
    if {[catch {check_power_grid -net [$net getName]} message]} {
        fault "[$net getName] grid: $message"
    }
}

# Check cell legality
if {[catch {check_placement -verbose} message]} {
    fault "illegal cell placement: $message"
}

if {$faults} {
    puts "check_placed: $faults faults"
    exit 1
}
puts "check_placed: PASS"
