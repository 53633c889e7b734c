# Estimated parasitics of a placed level

set database $::env(FLAT_DATABASE)
set out $::env(FLAT_OUT_PREFIX)
set platform $::env(PLATFORM_DIR)
puts "estimate_spef: $database"

# Read the placed level and the cells of both corners
read_db $database
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*] 0]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# Write the netlist that the parasitics belong to
write_verilog $out.v
puts "estimate_spef: wrote $out.v"

# Estimate with the wire values of the layout flow
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Write one file a corner, as PREFIX_slow.spef and PREFIX_fast.spef
estimate_parasitics -placement -spef_file $out.spef
foreach corner {slow fast} {
  if {![file exists ${out}_$corner.spef]} {
    puts "estimate_spef: FAIL no ${out}_$corner.spef"
    exit 1
  }
  puts "estimate_spef: wrote ${out}_$corner.spef"
}
