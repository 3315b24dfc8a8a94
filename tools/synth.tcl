# gatesyn script: synthesis of one level, driven by tools.mk
# Settings arrive in the environment: DESIGN, RTL_FILES, SYNTH_LIBS, SYNTH_LEFS,
# DONT_USE, SDC, SDC_DIR, NETLIST, CELL_COUNT, THREADS and, where wanted, SYNTH_STAGES.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synthesis: $name is not set"
    }
    return $::env($name)
}

set_thread_count [setting THREADS]

# Libraries, macros last
foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
    read_lef $lef
}
set_dont_use [setting DONT_USE]

# Register names and values stay as the RTL writes them, so that the
# equivalence and sign-off checks pair every flop with its source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top [setting DESIGN] [setting RTL_FILES]
read_sdc -read_dir [setting SDC_DIR] [setting SDC]

# Inner stages guide the equivalence check and leave the netlist as it is
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
    file delete -force $::env(SYNTH_STAGES)
    synthesize -stages $::env(SYNTH_STAGES)
} else {
    synthesize
}
report_results
write_netlist [setting NETLIST]

# Cell count: instances of the flat netlist, then usage by cell
set count_file [open [setting CELL_COUNT] w]
puts $count_file "design [setting DESIGN]"
puts $count_file "cells [llength [get_cells *]]"
close $count_file
report_cell_usage -flat >> [setting CELL_COUNT]
