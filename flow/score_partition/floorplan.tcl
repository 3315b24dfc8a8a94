# score_partition floorplan: die from the netlist, key macros in pairs, pins by edge, taps and grid

source [file join [file dirname [info script]] .. common.tcl]

foreach lef [setting LEF_FILES] {
    read_lef $lef
}
read_libraries
read_verilog [setting NETLIST]
link_design [setting DESIGN]
read_constraints

# ---------------------------------------------------------------- Die

# Utilization counts cells and macros over the core, 1:1.3 (width:height)
set utilization 0.54
set aspect 1.3
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270

set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set height [expr {ceil($width * $aspect / $row_height) * $row_height}]

# A layout of the frozen design at another period keeps the outline that
# was fixed at RTL freeze (PARTITION_CORE, the core's width and height in
# um), whatever its netlist's area
if {[info exists ::env(PARTITION_CORE)] && $::env(PARTITION_CORE) ne ""} {
    lassign $::env(PARTITION_CORE) width height
}

# A margin of four rows keeps the rails off the die edge, so that only the
# M6 straps become supply pins
set margin [expr {4 * $row_height}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $width $height $die_width $die_height]

initialize_floorplan -site $site -die_area "0 0 $die_width $die_height" \
    -core_area "$margin $margin [expr {$margin + $width}] [expr {$margin + $height}]"
source [file join [setting PLATFORM_DIR] openRoad make_tracks.tcl]
set_layers

# Starting utilization on the core as built, which the rounding to whole
# sites and rows leaves a little under the target
set core [[ord::get_db_block] getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
file mkdir [stage_file reports]
set report [open [stage_file reports/2_floorplan.utilization.rpt] w]
puts $report [format "cell_area_um2 %.3f" $cell_area]
puts $report [format "macro_area_um2 %.3f" $macro_area]
puts $report [format "core_width_um %.3f" $core_width]
puts $report [format "core_height_um %.3f" $core_height]
puts $report [format "utilization_pct %.2f" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

# ---------------------------------------------------------------- Key macros

# Macro g (MY, pins east) and macro g+4 (R0, pins west) face each other across
# the channel that holds group g's slice of the key register. The two pairs
# of a row sit back to back, flush with the core's west and east edges, and the
# rows stack from the outer (south) edge.
set macros {}
foreach inst [instances_of fakeram_256x64] {
    if {![regexp {u_key_ram_([0-7])} [$inst getName] -> index]} {
        error "floorplan: macro [$inst getName] has no key RAM number"
    }
    dict set macros $index $inst
}
if {[dict size $macros] != 8} {
    error "floorplan: found [dict size $macros] key macros, not 8"
}

set master [[dict get $macros 0] getMaster]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]
set channel [expr {floor(($width - 4 * $macro_width) / 2 * 1000) / 1000}]
set macro_row_pitch [expr {ceil($macro_height / $row_height) * $row_height}]
puts [format "floorplan: channel %.3f um, macro rows %.3f um" $channel $macro_row_pitch]
if {$channel < 14.0} {
    error "floorplan: channels of $channel um are too narrow for tapped rows"
}

# group {row column}: south row holds groups 0 and 1, the next row 2 and 3
set pair_places {0 {0 0} 1 {0 1} 2 {1 0} 3 {1 1}}
dict for {group place} $pair_places {
    lassign $place row column
    set y [expr {$margin + $row * $macro_row_pitch}]
    set x_west [expr {$margin + $column * (2 * $macro_width + $channel)}]
    set x_east [expr {$x_west + $macro_width + $channel}]
    place_macro -macro_name [[dict get $macros $group] getName] -location "$x_west $y" -orientation MY
    place_macro -macro_name [[dict get $macros [expr {$group + 4}]] getName] -location "$x_east $y" -orientation R0
}
foreach inst [dict values $macros] {
    $inst setPlacementStatus FIRM
}

# The channels take only the key register slices and the macros' hold
# buffers, so global placement may fill them to a quarter at most and the
# multipliers and adder trees go to the inner strip. These partial blockages
# steer global placement only and are removed after it.
set channel_density 25
foreach column {0 1} {
    set x0 [expr {$margin + $column * (2 * $macro_width + $channel) + $macro_width}]
    set x1 [expr {$x0 + $channel}]
    set y1 [expr {$margin + 2 * $macro_row_pitch}]
    set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $margin] [dbu $x1] [dbu $y1]]
    $blockage setMaxDensity $channel_density
}

# ---------------------------------------------------------------- Taps

# Rows stop 2 um short of the macros, which keeps their pin edges clear
set macro_keepout 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# ---------------------------------------------------------------- Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6; the M6 straps are the supply pins
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name key_macros -macro -cells fakeram_256x64 -halo "$macro_keepout $macro_keepout $macro_keepout $macro_keepout"
add_pdn_connect -grid key_macros -layers {M4 M5}

pdngen

# ---------------------------------------------------------------- Pins

# Inner (north) edge faces the spine, outer (south) edge the edge channel
proc port_names {patterns} {
    return [lmap port [get_ports $patterns] {get_full_name $port}]
}
set inner_ports [port_names {query_* core_clk core_rst_n scan_en}]
set outer_ports [port_names {refill_* score_* scan_in* scan_out*}]
set_io_pin_constraint -pin_names $inner_ports -region top:*
set_io_pin_constraint -pin_names $outer_ports -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0

save_stage 2_floorplan
report_design_area
