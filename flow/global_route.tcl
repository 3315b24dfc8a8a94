# Global routing, timing repair on the routes, antennas

source [file join [file dirname [info script]] common.tcl]

open_stage_corners 7_cts
set_routing_layers -clock [setting CLOCK_ROUTING_LAYERS]

# ---------------------------------------------------------------- Route

file mkdir [stage_file reports]
global_route -congestion_report_file [stage_file reports/8_groute.congestion.rpt] -verbose

time_on_wires {estimate_parasitics -global_routing}
report_corners 8_groute_before_repair

# ---------------------------------------------------------------- Repair

# New and moved cells get their routes at the end of the increment
global_route -start_incremental
repair_limits {estimate_parasitics -global_routing}
repair_timing -setup -setup_margin [setting SETUP_MARGIN]
repair_hold [setting HOLD_MARGIN]

# Cells on paths with slack beyond the setup margin are made smaller, for
# power, where POWER_RECOVERY gives the share of such paths in percent
if {[setting POWER_RECOVERY] > 0} {
    repair_timing -recover_power [setting POWER_RECOVERY] -setup_margin [setting SETUP_MARGIN]
    repair_hold [setting HOLD_MARGIN]
}

detailed_placement
check_placement -verbose
global_route -end_incremental

# ---------------------------------------------------------------- Antennas

check_antennas -report_file [stage_file reports/8_groute.antenna.rpt]

time_on_wires {estimate_parasitics -global_routing}
report_timing_summary 8_groute
report_corners 8_groute
report_design_area

save_stage 8_groute
