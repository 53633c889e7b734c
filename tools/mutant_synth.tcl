# Synthesis of a mutant copy

# Read the words of the command line
set options [dict create boxes {} threads 4]
foreach word $argv {
    set at [string first = $word]
    dict set options [string range $word 0 $at-1] [string range $word $at+1 end]
}
foreach key {top out files} {
    if {![dict exists $options $key] || [dict get $options $key] eq ""} {
        error "mutant_synth.tcl: $key= is missing"
    }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out
set_thread_count [dict get $options threads]
puts "mutant_synth: $top into $out"

# Read the cells at SS, without the register file, which the proof model replaces
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# Bar the cells that the project's synthesis bars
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

# Keep registers by name and polarity, so that the proof pairs them with the reference
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the copy with its boxes
set read_options [list -top $top -ignore_assertions]
foreach box [dict get $options boxes] {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}[dict get $options files]
link_design $top

# Keep the instantiated clock gates
set gates [get_cells -hierarchical -quiet -filter "ref_name == ICGx1_ASAP7_75t_L"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Synthesize for area, since no path is timed
synthesize -stages $out/stages
report_results
write_netlist $out/$top.v
