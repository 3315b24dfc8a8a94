# Netlist and placement-estimated wires of one stage, for timing across the hierarchy before routing

source [file join [file dirname [info script]] common.tcl]

set stage [setting ESTIMATE_STAGE]
open_stage $stage

# Clock wires are priced at M5 as the tree stage prices them. Behind the
# tree the clocks must be propagated before the estimate: with ideal clocks
# the clock nets are left out of the SPEF, and timing read from it gives
# the tree no wire at all.
set_wire_rc -clock -layer M5
if {$stage ne "6_place"} {
    set ::clock_tree_built 1
    read_sdc [setting SDC]
}
estimate_parasitics -placement -spef_file [stage_file $stage.estimate.spef]
write_verilog [stage_file $stage.v]
if {$stage ne "6_place"} {
    write_def [stage_file $stage.def]
}
