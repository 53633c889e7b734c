# Layout setup

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set run_dir $::env(RUN_DIR)
set platform $::env(PLATFORM_DIR)
source $flow_dir/$level.tcl

# Settings of the final revision and its grade, then of a speed grade, on top of the level's own
if {[info exists ::env(REVISION_SETTINGS)] && $::env(REVISION_SETTINGS) ne ""} {
  source $::env(REVISION_SETTINGS)
}
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

# Settings of a derivative on a new outline, last of all
if {[info exists ::env(DERIVATIVE_SETTINGS)] && $::env(DERIVATIVE_SETTINGS) ne ""} {
  source $::env(DERIVATIVE_SETTINGS)
}

set_thread_count $::env(THREADS)

# Procedures for steps where the router has a command of its own
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# Read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef $block_lefs {
  read_lef $lef
}

# Read the libraries of each corner: SS for slow, TT for typical and FF for
# fast. The register file has a typical view only, which every corner takes.
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} elseif {![info exists corners]} {
  set corners slow
}
set corner_tags {slow SS typical TT fast FF}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*] 0]
    }
  }
  lappend files $platform/lib/NLDM/fakeregfile_128x64.lib
  foreach lib $block_libs {
    lappend files [string map [list @CORNER@ $corner] $lib]
  }
  dict set corner_files $corner $files
  foreach file $files {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $file
    } else {
      read_liberty $file
    }
  }
}

# Insertion delay of a block's clock pin from its timing view at a corner,
# early and late, in ps at the given input slew
proc block_insertion {corner pin_name slew} {
  global block_libs
  set handle [open [string map [list @CORNER@ $corner] [lindex $block_libs 0]]]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "block_insertion: no pin $pin_name in the view at $corner"
  }
  set stop [string first "pin(\"" $text [expr {$start + 1}]]
  set section [string range $text $start [expr {$stop < 0 ? "end" : $stop}]]
  set result {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\((\\w+)\\) \\\x7b\\s*values\\(\"(\[^\"\]*)\"" \
            $section -> template values]} {
      error "block_insertion: no $type on $pin_name in the view at $corner"
    }
    regexp "lu_table_template\\($template\\)\\s*\\\x7b\[^\\\x7d\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index
    set slews [split $index ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set index 1} {$index < [llength $slews]} {incr index} {
      if {$slew <= [lindex $slews $index]} {
        set low [lindex $slews [expr {$index - 1}]]
        set high [lindex $slews $index]
        set share [expr {($slew - $low) / ($high - $low)}]
        set value [expr {[lindex $values [expr {$index - 1}]] * (1 - $share) + [lindex $values $index] * $share}]
        break
      }
    }
    lappend result $value
  }
  return $result
}

# How far a block's latest register is clocked after its registers' mean, at
# a corner, from the file written beside its timing view
proc block_register_spread {corner} {
  global block_libs
  set path [string map [list @CORNER@ $corner] [file rootname [lindex $block_libs 0]].clock]
  set handle [open $path]
  set figures [dict create {*}[read $handle]]
  close $handle
  return [expr {[dict get $figures registers_latest_ps] - [dict get $figures registers_mean_ps]}]
}

proc load_stage {stage} {
  global run_dir
  read_db $run_dir/$stage.odb
  read_sdc $::env(SDC)
}

# Load a stage timed in every mode that repair_modes names, each mode at
# every corner of the session. Hold repair then sees the scan paths of mode
# shift beside the functional ones, including those that mode func leaves out.
proc load_stage_modes {stage} {
  global run_dir repair_modes corners corner_files
  read_db $run_dir/$stage.odb
  if {![info exists repair_modes] || [llength $repair_modes] < 2} {
    read_sdc $::env(SDC)
    return
  }
  read_sdc -mode [lindex $repair_modes 0] $::env(SDC)
  foreach mode [lrange $repair_modes 1 end] {
    set sdc [string map [list _[lindex $repair_modes 0].sdc _$mode.sdc] $::env(SDC)]
    read_sdc -mode $mode $sdc
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_files $corner]
    }
  }
  set_mode [lindex $repair_modes 0]
}

# Read the constraints of every mode again once parasitics are in place. The
# port budgets count from the register nearest the mean clock arrival, which
# the constraints choose as they are read, and read before any parasitics
# they chose one that put the ports' hold up to 30 ps off the sign-off's.
proc reread_constraints {} {
  global repair_modes
  if {![info exists repair_modes] || [llength $repair_modes] < 2} {
    read_sdc $::env(SDC)
    return
  }
  foreach mode $repair_modes {
    read_sdc -mode $mode [string map [list _[lindex $repair_modes 0].sdc _$mode.sdc] $::env(SDC)]
  }
  set_mode [lindex $repair_modes 0]
}

# Read a routed extraction for each scene, @CORNER@ in the path standing
# for the corner's tag
proc read_scene_spef {pattern} {
  foreach scene [sta::scenes] {
    set corner [lindex [split [$scene name] _] end]
    set spef [string map [list @CORNER@ [dict get {slow SS typical TT fast FF} $corner]] $pattern]
    read_spef -corner [$scene name] $spef
    puts "parasitics: [$scene name] from $spef"
  }
}

# Scenes timed for hold, the fast corner of each mode first
proc hold_scenes {} {
  set names [lmap scene [sta::scenes] {$scene name}]
  return [concat [lsearch -all -inline $names *fast] [lsearch -all -inline -not $names *fast]]
}

# Lift the case analysis on scan_en while repairing. Held constant, its tree
# carries no slew, so repair neither builds it nor keeps its buffers, and the
# clock gates' SE pins ended up over the slew limit at sign-off. The false
# path keeps the enable itself untimed, as it is in the functional mode.
proc free_scan_enable {} {
  set port [get_ports scan_en]
  unset_case_analysis $port
  set_false_path -from $port
}

# Give the long nets between the top's registers and the slices' pins the
# upper layers, whose wires have about a quarter of M2's resistance, so that
# repair lays them with fewer and larger repeaters. Each net from a slice pin
# that crossing_pins names
# is followed through buffers and inverters to the register or port at its
# other end, and every net on the way counts if its pins span at least
# crossing_min_um. The setting is given again in each stage, because repairs
# add buffers and the routers read it from the session.
proc buffer_like {inst} {
  return [regexp {^(BUF|INV|HB)} [get_property $inst ref_name]]
}

proc net_span {net} {
  set xs {}
  set ys {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst == "NULL"} {
      continue
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set term [[ord::get_db_block] findBTerm [get_full_name $port]]
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc lay_crossings {} {
  global crossing_layers crossing_min_um crossing_pins block_masters crossing_nets
  if {![info exists crossing_layers] || [llength $block_masters] == 0} {
    return
  }
  set chosen [dict create]
  set visited [dict create]
  foreach master $block_masters {
    foreach block_inst [get_cells -filter "ref_name == $master"] {
      foreach pin [get_pins -of_objects $block_inst] {
        set chosen_pin 0
        foreach pattern $crossing_pins {
          set chosen_pin [expr {$chosen_pin || [string match $pattern [get_property $pin lib_pin_name]]}]
        }
        if {!$chosen_pin || [get_nets -quiet -of_objects $pin] == {}} {
          continue
        }
        set queue [list [get_nets -of_objects $pin]]
        while {[llength $queue] > 0} {
          set queue [lassign $queue net]
          set name [get_full_name $net]
          if {[dict exists $visited $name]} {
            continue
          }
          dict set visited $name 1
          if {[net_span $net] >= $crossing_min_um} {
            dict set chosen $name $net
          }
          foreach other [get_pins -quiet -of_objects $net] {
            set inst [get_cells -of_objects $other]
            if {![buffer_like $inst]} {
              continue
            }
            foreach next [get_pins -of_objects $inst] {
              if {$next ne $other && [get_nets -quiet -of_objects $next] != {}} {
                lappend queue [get_nets -of_objects $next]
              }
            }
          }
        }
      }
    }
  }
  if {[dict size $chosen] > 0} {
    lay_nets_on $crossing_layers [dict values $chosen]
  }
  set crossing_nets [dict keys $chosen]
  puts "crossings: [dict size $chosen] of [dict size $visited] nets at the slice pins laid on $crossing_layers"
}

# Size the driver of each crossing whose loads are all slice pins, where it
# is an inverter or a buffer, to the smallest of its kind and threshold
# voltage whose estimated slew at every load is at most crossing_slew_share
# of that load's limit. The driver and its net are then held through the
# repairs on placement estimates, which strung four or five INVx1 and INVx2
# cells along such a wire and took 520 ps from the error register to the
# far slice. The global route's repair gets them back.
proc slew_against_limit {net} {
  with_output_to_variable report {
    report_check_types -max_slew -net $net
  }
  if {![regexp {\n\S+\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)} $report -> limit slew]} {
    error "size_crossing_drivers: no slew check on [get_full_name $net]"
  }
  return [expr {$slew / $limit}]
}

proc size_crossing_drivers {} {
  global crossing_nets crossing_slew_share dont_use block_masters
  if {![info exists crossing_slew_share] || ![info exists crossing_nets]} {
    return
  }
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set held 0
  foreach name $crossing_nets {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver == {}} {
      continue
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {![regexp {^(INV|BUF)x([0-9]+)f?_ASAP7_75t_(R|L|SL)$} $master -> kind strength vt]} {
      continue
    }
    set db_inst [$block findInst [get_full_name $inst]]
    if {[$db_inst isDoNotTouch]} {
      continue
    }
    set other_loads 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $load] ref_name] ni $block_masters} {
        incr other_loads
      }
    }
    if {$other_loads > 0} {
      continue
    }

    # Try the stronger cells of the kind in order of drive
    set sizes {}
    foreach cell [get_lib_cells */${kind}x*_ASAP7_75t_$vt] {
      set cell_name [get_name $cell]
      if {![regexp "^${kind}x(\[0-9\]+)f?_" $cell_name -> drive] || $drive < $strength} {
        continue
      }
      set barred 0
      foreach pattern $dont_use {
        set barred [expr {$barred || [string match $pattern $cell_name]}]
      }
      if {!$barred} {
        lappend sizes [list $drive $cell_name]
      }
    }
    set share [slew_against_limit $net]
    foreach size [lsort -integer -index 0 [lsort -unique $sizes]] {
      if {$share <= $crossing_slew_share} {
        break
      }
      set cell_name [lindex $size 1]
      if {$cell_name ne [get_property $inst ref_name]} {
        replace_cell $inst $cell_name
        set share [slew_against_limit $net]
      }
    }
    if {$share <= $crossing_slew_share} {
      $db_inst setDoNotTouch 1
      [$block findNet $name] setDoNotTouch 1
      incr held
    } elseif {[get_property $inst ref_name] ne $master} {
      replace_cell $inst $master
    }
  }
  puts "crossings: $held drivers sized for [expr {round($crossing_slew_share * 100)}]% of their loads' slew limits and held"
}

# Hand the crossings that size_crossing_drivers held back to repair, which
# buffers those that the global route's estimate finds over their limits
proc release_crossings {} {
  global crossing_nets crossing_slew_share block_masters
  if {![info exists crossing_slew_share] || ![info exists crossing_nets]} {
    return
  }
  set block [ord::get_db_block]
  set released 0
  foreach name $crossing_nets {
    set net [$block findNet $name]
    if {![$net isDoNotTouch]} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {$driver == {} || ![buffer_like [get_cells -of_objects $driver]]} {
      continue
    }
    $net setDoNotTouch 0
    [$block findInst [get_full_name [get_cells -of_objects $driver]]] setDoNotTouch 0
    incr released
  }
  puts "crossings: $released held crossings handed back to repair"
}

# Take out the repeaters that repair strung along the long wire from a slice
# pin to each output port that restrung_ports names, and keep the wire whole
# on the upper layers. Repair buffers every 30 to 40 um there, which cost
# over 30 ps more than the bare wire from the slice's output driver. The port
# buffer stays, and the wire is held from further buffering.
proc restring_outputs {} {
  global restrung_ports
  if {![info exists restrung_ports]} {
    return
  }
  set block [ord::get_db_block]
  set removed 0
  foreach port [get_ports $restrung_ports] {
    set pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    set chain {}
    while {1} {
      set input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
      set net [get_nets -of_objects $input]
      if {[llength [get_pins -quiet -of_objects $net]] != 2} {
        break
      }
      set pin [get_pins -of_objects $net -filter "direction == output"]
      set inst [get_cells -of_objects $pin]
      if {![buffer_like $inst]} {
        break
      }
      lappend chain [get_full_name $inst]
    }
    if {[llength $chain] == 0} {
      continue
    }
    foreach name $chain {
      [$block findInst $name] setDoNotTouch 0
    }
    remove_buffers $chain
    incr removed [llength $chain]
    set input_net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects \
      [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]] -filter "direction == input"]]
    [$block findNet [get_full_name $input_net]] setDoNotTouch 1
  }
  puts "restring: $removed repeaters taken out before [llength [get_ports $restrung_ports]] output ports"
  lay_crossings
}

# Repair hold at the endpoints whose slack at a corner is under select_ps, up
# to target_ps, one buffer a round at each, the fast corner first. The buffer goes in
# front of the pin nearest the endpoint on the short path whose setup slack
# at the slow corner pays for it with guard_ps to spare, so that no hold
# delay lands on a pin of a late path. The buffers are of one threshold
# voltage and held from resizing, so that no later repair makes them SLVT.
# Endpoints where no pin can pay are left, and counted.
proc repair_hold_short {select_ps target_ps guard_ps buffer_cell} {
  set added 0
  foreach scene [hold_scenes] {
    incr added [repair_hold_short_scene $scene $select_ps $target_ps $guard_ps $buffer_cell]
  }
  return $added
}

# Extra hold margin at an endpoint: memory_hold_extra_ps at the memories'
# pins, whose Liberty is typical only, else none. With no endpoint given,
# the largest extra of any endpoint.
proc hold_extra {end} {
  global memory_hold_extra_ps memory_master
  if {![info exists memory_hold_extra_ps]} {
    return 0.0
  }
  if {$end == {}} {
    return $memory_hold_extra_ps
  }
  set pin [get_pins -quiet $end]
  if {$pin == {}} {
    return 0.0
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst != "NULL" && [[$inst getMaster] getName] == $memory_master} {
    return $memory_hold_extra_ps
  }
  return 0.0
}

proc repair_hold_short_scene {scene select_ps target_ps guard_ps buffer_cell} {
  set block [ord::get_db_block]
  set added 0
  set left {}
  set chosen_ends [dict create]
  set most_extra [hold_extra {}]
  for {set round 1} {$round <= 12} {incr round} {
    set limit [expr {($round == 1 ? $select_ps : $target_ps) + $most_extra}]
    set paths [find_timing_paths -path_delay min -scenes $scene -slack_max $limit \
                 -group_path_count 100000 -endpoint_path_count 1]
    if {$round == 1} {
      set first_count [llength $paths]
    }
    set buffered [dict create]
    set left {}
    foreach path $paths {
      set slack [expr {[get_property $path slack]}]
      set end [get_full_name [get_property $path endpoint]]
      set extra [hold_extra $end]
      if {$round == 1 && $slack > $select_ps + $extra} {
        continue
      }

      # Endpoints chosen in the first round go on up to the target, and no other
      if {$round == 1} {
        dict set chosen_ends $end 1
      } elseif {$select_ps < $target_ps && ![dict exists $chosen_ends $end]} {
        continue
      }
      if {$round > 1 && $slack >= $target_ps + $extra} {
        continue
      }
      set need [expr {$target_ps + $extra - $slack}]
      set chosen {}
      foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input" || [get_ports -quiet [get_full_name $pin]] != {}} {
          continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst == "NULL" || [$inst isDoNotTouch]} {
          continue
        }
        if {[get_property $pin slack_max] >= $guard_ps + 3.0 * $need} {
          set chosen $pin
          break
        }
      }
      if {$chosen == {}} {
        lappend left $end
        continue
      }
      set name [get_full_name $chosen]
      if {[dict exists $buffered $name]} {
        continue
      }
      dict set buffered $name 1
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $chosen -buffer_name hold_short -net_name hold_short]
      [$block findInst [get_full_name $buffer]] setDoNotTouch 1
      incr added
    }
    if {[dict size $buffered] == 0} {
      break
    }
  }
  puts "hold: $scene corner, $first_count endpoints under $select_ps ps, $added buffers on short paths,\
    [llength $left] endpoints left"
  foreach name [lrange $left 0 9] {
    puts "hold: left $name"
  }
  return $added
}

proc violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set count 0
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $handle
  return $count
}

proc save_stage {stage} {
  global run_dir
  write_db $run_dir/$stage.odb
  write_def $run_dir/$stage.def
  puts "wrote $run_dir/$stage.odb and .def"
}

proc set_wire_values {} {
  global signal_layers
  source $::env(PLATFORM_DIR)/setRC.tcl

  # The slice grid stops at M6, the top's reaches M9. M8 and M9 carry power
  # only, and the LEF gives them no resistance, so they get the values of the
  # kit's extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Clock wires are estimated on M5, where the tree runs.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $signal_layers -clock M4-[lindex [split $signal_layers -] 1]
}

# Keep repair to the limits of slew, capacitance and fanout where
# noise_repair is 0. Its noise repair otherwise sharpens edges into and over
# the slices and memories and cuts long wires, on nets that meet their limits.
proc set_repair_scope {} {
  global noise_repair
  if {[info exists noise_repair] && !$noise_repair} {
    skip_noise_repair
  }
}

proc set_routing_adjustments {} {
  global routing_adjustments crossing_band_um crossing_band_adjustments block_masters
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # Keep back more of the given layers in a band of crossing_band_um along
  # the west edge of each block, where the crossings turn into its pins
  if {![info exists crossing_band_um]} {
    return
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $block_masters} {
      continue
    }
    set box [$inst getBBox]
    set west [ord::dbu_to_microns [$box xMin]]
    set band [list [expr {$west - $crossing_band_um}] [ord::dbu_to_microns [$box yMin]] \
      $west [ord::dbu_to_microns [$box yMax]]]
    foreach {layer adjustment} $crossing_band_adjustments {
      set_global_routing_region_adjustment $band -layer $layer -adjustment $adjustment
    }
  }
}

proc cell_count {} {
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [list $cells $area]
}

# Write the worst slack and total negative slack of each corner, and the cells
proc report_stage {stage} {
  global run_dir
  set report [open $run_dir/$stage.rpt w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach check {setup hold} side {max min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      puts $report [format "%s_%s_worst_ps %.1f" $corner $check $worst]
      puts $report [format "%s_%s_tns_ps %.1f" $corner $check $total]
    }
  }
  lassign [cell_count] cells area
  puts $report "cells $cells"
  puts $report [format "cell_area_um2 %.1f" $area]
  close $report
  puts [exec cat $run_dir/$stage.rpt]
  report_checks -path_delay max -group_path_count 5 -format end > $run_dir/${stage}_paths.rpt
  report_checks -path_delay max >> $run_dir/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 5 -format end >> $run_dir/${stage}_paths.rpt
  report_checks -path_delay min >> $run_dir/${stage}_paths.rpt
}
