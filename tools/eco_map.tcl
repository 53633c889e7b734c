# Mapping of an ECO patch onto spare cells

# Read the words of the command line
set options [dict create threads 1 effort max]
foreach word $argv {
    set at [string first = $word]
    dict set options [string range $word 0 $at-1] [string range $word $at+1 end]
}
foreach key {in out top cells libs} {
    if {![dict exists $options $key] || [dict get $options $key] eq ""} {
        error "eco_map.tcl: $key= is missing"
    }
}
set_thread_count [dict get $options threads]

# Read the libraries that hold the spare masters
foreach lib [split [dict get $options libs] ,] {
    read_liberty $lib
}

# Bar every cell but the spare masters
set allowed [split [dict get $options cells] ,]
set_dont_use [get_lib_cells *]
unset_dont_use $allowed

# Map for the fewest cells, with no clock, or within period= picoseconds from inputs to outputs
read_rtl -top [dict get $options top] [dict get $options in]
link_design [dict get $options top]
if {[dict exists $options period] && [dict exists $options late]} {
    # Inputs named in late= (NAME:PS,...) arrive that much later than the others, which take a fifth of the period
    set period [dict get $options period]
    create_clock -name virtual -period $period
    set_input_delay [expr {$period / 5.0}] -clock virtual [all_inputs]
    foreach item [split [dict get $options late] ,] {
        lassign [split $item :] port delay
        set_input_delay $delay -clock virtual [get_ports $port]
    }
    set_output_delay [expr {$period / 5.0}] -clock virtual [all_outputs]
    synthesize -goal balanced -effort [dict get $options effort]
} elseif {[dict exists $options period]} {
    synthesize -goal balanced -effort [dict get $options effort] -period [dict get $options period]
} else {
    synthesize -goal area -effort [dict get $options effort]
}
report_cell_usage -flat
write_netlist -noattr [dict get $options out]
