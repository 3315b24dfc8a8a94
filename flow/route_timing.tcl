# Timing of the routed layout at one corner on the extracted parasitics

source [file join [file dirname [info script]] common.tcl]

set stage [setting TIMING_STAGE]
set corner [setting TIMING_CORNER]
open_routed_corner $stage $corner
report_endpoints $stage $corner
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    > [stage_file reports/$stage.$corner.paths.rpt]
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    >> [stage_file reports/$stage.$corner.paths.rpt]
