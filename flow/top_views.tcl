# Abstract views of the routed top for the chip: LEF, and Liberty for one corner a session

source [file join [file dirname [info script]] common.tcl]

# As for the partition's views: one corner a session, and constraints
# without drivers, which the timing model would count into every arc. The
# stage is a setting, so that a top after an ECO is handed off the same way.
set ::env(SDC_NO_DRIVERS) 1
set stage [setting VIEW_STAGE]
open_stage $stage
time_on_wires [list read_spef [stage_file $stage.spef]]

set corner [setting VIEW_CORNER]
write_timing_model -library_name selenge_idx_$corner [stage_file views/selenge_idx_$corner.lib]
if {$corner eq [setting VIEW_LEF_CORNER]} {
    write_abstract_lef -bloat_occupied_layers [stage_file views/selenge_idx.lef]
}
