# Fillers, detailed routing, DEF and netlist

source [file join [file dirname [info script]] common.tcl]

open_stage_corners 8_groute
set_routing_layers -clock [setting CLOCK_ROUTING_LAYERS]

# ---------------------------------------------------------------- Fillers

# Every gap of every row is filled before routing, so that the router sees
# the decap cells' M1
filler_placement [setting FILL_CELLS]
global_connect
check_placement -verbose

# ---------------------------------------------------------------- Route

lassign [split [setting ROUTING_LAYERS] -] bottom_layer top_layer
set stage [setting ROUTE_STAGE]
detailed_route -output_drc [stage_file reports/$stage.drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file [stage_file reports/$stage.antenna.rpt]
check_wiring

save_stage $stage
write_def [stage_file $stage.def]
write_verilog [stage_file $stage.v]
report_design_area
