# Synthesis of one level

# Read the words of the command line
set options [dict create blackbox {} libs {} files {} slvt_max 0.35 threads 4]
foreach word $argv {
    set at [string first = $word]
    dict set options [string range $word 0 $at-1] [string range $word $at+1 end]
}
foreach key {top out sdc files} {
    if {![dict exists $options $key] || [dict get $options $key] eq ""} {
        error "synth.tcl: $key= is missing"
    }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out
set_thread_count [dict get $options threads]
puts "synth: $top into $out"

# Libraries at SS, LVT first
set platform $env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# Read hardened blocks, then the register file last
foreach lib [dict get $options libs] {
    read_liberty $lib
}
read_liberty $nldm/fakeregfile_128x64.lib

# Read wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
source $platform/setRC.tcl

# Bar flops without a scan twin, latches, scan flops and clock gates
# DFFHQNx1 to x3 are the only flops left, because the layout swaps each for SDFHx1 to x3.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_ASAP7*
    DFFLQ*_ASAP7*
    DFFASRHQN*_ASAP7*
    DHLx*_ASAP7*
    DLLx*_ASAP7*
    SDF*_ASAP7*
    ICG*_ASAP7*
}

# Keep registers by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Read the RTL
set blackboxes [dict get $options blackbox]
set read_options [list -top $top -ignore_assertions]
foreach box $blackboxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}[dict get $options files]
link_design $top

# Keep the instantiated clock gates, enabled or not
set gates [get_cells -hierarchical -quiet -filter "ref_name == ICGx1_ASAP7_75t_L"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Read the constraints
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Synthesize
synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 5 -format full > $out/paths.txt
report_checks -path_count 20 -format end > $out/ends.txt
report_estimate > $out/estimate.txt
report_memories > $out/memories.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v

# Count cells by threshold flavour
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach cell [get_cells -hierarchical *] {
    set name [get_property $cell ref_name]
    switch -glob -- $name {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
        default        { dict incr counts other }
    }
}
set total 0
foreach count [dict values $counts] {
    incr total $count
}
set slvt [expr {$total ? double([dict get $counts SLVT]) / $total : 0.0}]
set channel [open $out/flavours.txt w]
dict for {flavour count} $counts {
    puts $channel "$flavour $count"
}
puts $channel "total $total"
puts $channel [format "slvt_share %.4f" $slvt]
close $channel
puts [format "synth: %d cells, SLVT %.1f%%" $total [expr {100 * $slvt}]]

# Stop on an SLVT share above the limit
if {$slvt > [dict get $options slvt_max]} {
    error [format "synth: SLVT share %.1f%% is over %.0f%%" [expr {100 * $slvt}] [expr {100 * [dict get $options slvt_max]}]]
}
