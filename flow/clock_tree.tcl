# Clock tree, then hold and setup repair at the slow and fast corners

source [file join [file dirname [info script]] common.tcl]

open_stage_corners 6_place
set_routing_layers -clock [setting CLOCK_ROUTING_LAYERS]

# The platform prices clock wires at M2's resistance; the tree is routed on
# M5 and M6, which have well under half of it.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- Ports

# Every switching port meets a buffer of its own, never logic; scan_en is
# held by case analysis and keeps its own tree
buffer_ports -inputs -outputs
detailed_placement

# ---------------------------------------------------------------- Tree

estimate_parasitics -placement
set tree_options {}
if {[info exists ::env(CLOCK_TREE_OPTIONS)]} {
    set tree_options $::env(CLOCK_TREE_OPTIONS)
}
clock_tree_synthesis {*}$tree_options
report_cts -out_file [stage_file reports/7_cts.tree.rpt]

# ---------------------------------------------------------------- Repair

# Port budgets count from the mean arrival at the registers, which exists
# only now
time_on_wires {estimate_parasitics -placement}
repair_limits {estimate_parasitics -placement}
repair_timing -setup -setup_margin [setting SETUP_MARGIN]
repair_hold [setting HOLD_MARGIN]

detailed_placement
check_placement -verbose

time_on_wires {estimate_parasitics -placement}
report_timing_summary 7_cts
report_corners 7_cts
report_clock_skew >> [stage_file reports/7_cts.timing.rpt]
report_design_area

save_stage 7_cts
