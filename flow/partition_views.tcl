# Abstract views of the partition for the top: LEF, and Liberty for one corner a session

source [file join [file dirname [info script]] common.tcl]

# One corner a session, and constraints without drivers: with several corners
# loaded every view takes the slow clock-to-output, and a driving cell on the
# clock port would count into every arc.
set ::env(SDC_NO_DRIVERS) 1
set stage [setting VIEW_STAGE]
open_stage $stage

# Before routing, the wires are estimated from placement, with the clock's
# resistance as the tree stage priced it
if {$stage eq "9_route"} {
    time_on_wires [list read_spef [stage_file 9_route.spef]]
} else {
    set_wire_rc -clock -layer M5
    time_on_wires {estimate_parasitics -placement}
}

set corner [setting VIEW_CORNER]
write_timing_model -library_name score_partition_$corner [stage_file views/score_partition_$corner.lib]
if {$corner eq [setting VIEW_LEF_CORNER]} {
    write_abstract_lef -bloat_occupied_layers [stage_file views/score_partition.lef]
}
