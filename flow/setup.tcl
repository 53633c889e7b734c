# Layout setup

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set run_dir $::env(RUN_DIR)
set platform $::env(PLATFORM_DIR)
source $flow_dir/$level.tcl

set_thread_count $::env(THREADS)

# Read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef $block_lefs {
  read_lef $lef
}

# Read the slow corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
foreach lib $block_libs {
  read_liberty $lib
}

proc load_stage {stage} {
  global run_dir
  read_db $run_dir/$stage.odb
  read_sdc $::env(SDC)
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
