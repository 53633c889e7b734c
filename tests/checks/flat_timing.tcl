# Flat timing of the top with its four slices

set platform $::env(PLATFORM_DIR)
set mode $::env(FLAT_MODE)
set check $::env(FLAT_CHECK)
set report_dir $::env(FLAT_REPORTS)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set corners $::env(FLAT_CORNERS)
puts "flat: $check in mode $mode at corners $corners"

# Read technology, cells and the register file
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# Read the libraries of both corners
set corner_tags {slow SS fast FF}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*] 0]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# Link the top with the slice's own netlist in place of its abstract
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier lodos_tu
puts "flat: linked [llength [get_cells -hierarchical *]] instances"

# Endpoints reached from each slice scan_in pin in mode func
# The walk follows every delay arc, constant or not, and only SE's value rests on the case analysis. The
# timer's own paths can't show the exception safe, because ASAP7's scan flops keep their SI arcs with SE low.
if {$check eq "scan_inputs"} {
  read_sdc $::env(FLAT_SDC)
  set scan_pins [get_pins -quiet {u_slice*/scan_in[*]}]
  puts "flat: scan_pins [llength $scan_pins]"
  foreach pin $scan_pins {
    set endpoints [get_fanout -from $pin -endpoints_only -flat -trace_arcs all]
    puts "flat: scan_pin [get_full_name $pin] endpoints [llength $endpoints]"
    foreach endpoint $endpoints {
      if {[sta::object_type $endpoint] ne "Pin"} {
        puts "flat: scan_endpoint [get_full_name $pin] [get_full_name $endpoint] [get_full_name $endpoint] port - -"
        continue
      }

      # Find the cell's SE pin, its constant and the ports and cells that drive it
      set instance [$endpoint instance]
      set value -
      set drivers {}
      foreach enable [get_pins -quiet -of_objects $instance] {
        if {[get_property $enable name] eq "SE"} {
          set value [sta::pin_sim_logic_value $enable]
          foreach start [get_fanin -to $enable -startpoints_only -flat -trace_arcs all] {
            lappend drivers [get_full_name $start]
          }
        }
      }
      set drivers [expr {[llength $drivers] ? [join $drivers ,] : "-"}]
      puts "flat: scan_endpoint [get_full_name $pin] [get_full_name $endpoint] [get_property $endpoint name]\
        [get_property $instance ref_name] $value $drivers"
    }
  }
  puts "flat: scan_done"
  exit 0
}

# Read the parasitics of each level, the slice's once for each instance
proc read_parasitics {} {
  global corners slices
  foreach corner $corners {
    read_spef -corner $corner $::env(FLAT_TOP_SPEF_$corner)
    foreach slice $slices {
      read_spef -corner $corner -path $slice $::env(FLAT_SLICE_SPEF_$corner)
    }
  }
}
read_parasitics

# Read the mode's constraints, then the parasitics again for the loads that they set
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
read_sdc $::env(FLAT_SDC)
read_parasitics
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Setup and hold at each corner, and on paths across the slice pins
# Slack properties are in the libraries' unit, ps. The scan pins count in mode shift only.
if {$check eq "slack"} {
  set patterns [expr {$mode eq "shift" ? {smp_* err_* ctl_* tap_* rst_n scan_*} : {smp_* err_* ctl_* tap_* rst_n}}]
  set slice_pins [get_pins -quiet [lmap pattern $patterns { string cat u_slice*/ $pattern }]]

  # Count unannotated drivers that have loads
  # Drivers of unused outputs have no wire and no SPEF entry, so only the loaded ones matter.
  set listing $report_dir/${mode}_unannotated.txt
  report_parasitic_annotation -report_unannotated > $listing
  set unannotated 0
  set loaded {}
  set handle [open $listing]
  foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    incr unannotated
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    # A name that can't be found counts as loaded. An output pin with no net
    # at all, such as a full adder's unused carry, drives nothing.
    if {$driver eq ""} {
      lappend loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $name
    }
  }
  close $handle
  puts "flat: unannotated $mode $unannotated loaded [llength $loaded] [lrange $loaded 0 9]"
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach side {max min} name {setup hold} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      puts [format "flat: result %s %s %s worst_ps %.1f tns_ps %.1f" $mode $corner $name $worst $total]
      set crossing [find_timing_paths -through $slice_pins -path_delay $side -scenes $corner -group_path_count 1]
      if {[llength $crossing]} {
        set path [lindex $crossing 0]
        puts [format "flat: crossing %s %s %s worst_ps %.1f from %s to %s" $mode $corner $name \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
      }
      # Each branch of the quantizer's error register, one for each slice
      set sources [get_cells -quiet {u_quantizer.err_data*}]
      foreach slice [expr {$side eq "max" && [llength $sources] ? $slices : {}}] {
        set branch [find_timing_paths -from $sources -through [get_pins $slice/err_data*] -path_delay max \
                      -scenes $corner -group_path_count 1]
        if {[llength $branch]} {
          set path [lindex $branch 0]
          puts [format "flat: branch %s %s %s worst_ps %.1f to %s" $mode $corner $slice [get_property $path slack] \
                  [get_full_name [get_property $path endpoint]]]
        }
      }
      # Each tap pin that the readback passes, with the delay from the slice's output to the register that takes it
      foreach pin [expr {$::env(FLAT_TAPS) ne "" ? [get_pins $::env(FLAT_TAPS)] : {}}] {
        set tap [find_timing_paths -through $pin -path_delay $side -scenes $corner -group_path_count 1]
        if {![llength $tap]} {
          puts "flat: tap $mode $corner $name [get_full_name $pin] none"
          continue
        }
        set path [lindex $tap 0]
        set end [get_property $path endpoint]
        set at_pin {}
        # The slice's pin is no point of a flat path, so the top's part starts at the last point inside the slice
        set slice [lindex [split [get_full_name $pin] /] 0]
        foreach point [get_property $path points] {
          if {[string match $slice/* [get_full_name [get_property $point pin]]]} {
            set at_pin [get_property $point arrival]
          }
        }
        if {$at_pin eq {}} {
          puts "flat: tap $mode $corner $name [get_full_name $pin] none"
          continue
        }
        set top_part [expr {[get_property $path arrival] - $at_pin}]
        puts [format "flat: tap %s %s %s %s worst_ps %.1f top_ps %.1f to %s" $mode $corner $name [get_full_name $pin] \
                [get_property $path slack] $top_part [get_full_name $end]]
      }
      report_checks -path_delay $side -scenes $corner -format end -group_path_count 20 \
        > $report_dir/${mode}_${corner}_$name.rpt
      report_checks -path_delay $side -scenes $corner -group_path_count 3 >> $report_dir/${mode}_${corner}_$name.rpt
    }
  }
  exit 0
}

# Clock arrival at every register, midway between early and late
# Memories and clock gates are no registers of the tree, so they are left out.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {[string match ICG* $master] || [string match fakeregfile* $master]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict set arrivals [get_property [$pin instance] full_name] [expr {($early + $late) / 2}]
}

# Print the mean arrival of each level
foreach level [concat top $slices] {
  set total 0.0
  set count 0
  dict for {name time} $arrivals {
    set owner [expr {[regexp {^(u_slice\d)/} $name -> slice] ? $slice : "top"}]
    if {$owner eq $level} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  if {$count} {
    puts [format "flat: level_arrival %s %s %s %d %.2f" $mode $corners $level $count [expr {$total / $count}]]
  }
}

# Earliest data arrival at each slice input pin
# A slice's pin is no vertex of the flat graph, and the timer gives it the arrival at its driver's output, so
# the top's last wire to the pin is left out and the figure errs early. A pin that no path reaches reads INF.
if {$check eq "inputs"} {
  foreach pin [get_pins -quiet [lmap slice $slices { string cat $slice /* }] -filter "direction == input"] {
    if {[get_property $pin name] eq "clk"} {
      continue
    }
    # Take the constant from the driver, because the timer holds none on a hierarchical pin
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set value [expr {[llength $drivers] == 1 ? [sta::pin_sim_logic_value $drivers] : "-"}]
    set names [expr {[llength $drivers] ? [join [lmap driver $drivers { get_full_name $driver }] ,] : "-"}]
    puts [format "flat: input %s %s %s %s %s %s %s" $mode $corners [get_full_name $pin] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall] $value $names]
  }
  puts "flat: inputs_done"
  exit 0
}

# Registers on port paths, from the timer's paths to and from the ports
# The scan ports count in mode shift only, because the scan flops' SI arcs stay timed while scan_en is low.
set port_registers {}
if {$mode eq "shift"} {
  set inputs [get_ports {w_* rst_n scan_en scan_in*}]
  set outputs [get_ports {w_ready e_* scan_out*}]
} else {
  set inputs [get_ports {w_* rst_n}]
  set outputs [get_ports {w_ready e_*}]
}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -unique_paths_to_endpoint] {
  set name [get_property [[$path endpoint] instance] full_name]
  if {[dict exists $arrivals $name]} {
    dict set port_registers $name input
  }
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -unique_paths_to_endpoint] {
  set name [get_property [[$path startpoint] instance] full_name]
  if {[dict exists $arrivals $name]} {
    dict set port_registers $name output
  }
}

# Print each port register
dict for {name kind} $port_registers {
  puts [format "flat: port_register %s %s %s %s %.2f" $mode $corners $kind $name [dict get $arrivals $name]]
}
exit 0
