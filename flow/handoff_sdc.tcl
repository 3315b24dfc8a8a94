# Constraints of one mode as the routed level reads them, written out in plain SDC

source [file join [file dirname [info script]] common.tcl]

# Timed at SS as sign-off times it, so that the port budgets name the
# register nearest the mean clock arrival on the extracted wires
set stage [setting HANDOFF_STAGE]
open_routed_corner $stage ss
write_sdc -no_timestamp -digits 4 [setting HANDOFF_SDC]
