# Global placement, timed against the constraints

source [file join [file dirname [info script]] common.tcl]

open_stage 3_scan

global_placement -timing_driven -routability_driven -density [setting PLACE_DENSITY]

estimate_parasitics -placement
report_timing_summary 4_gplace
save_stage 4_gplace
