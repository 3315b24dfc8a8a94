# selenge_idx floorplan: the 2x4 partition array around the spine, regions, pins, taps and grid

source [file join [file dirname [info script]] .. common.tcl]

foreach lef [setting LEF_FILES] {
    read_lef $lef
}
read_libraries
read_verilog [setting NETLIST]
link_design [setting DESIGN]
read_constraints

# ---------------------------------------------------------------- Die

# Columns of partitions with 10 um channels between them, the west and east
# regions beside them; two rows with the 12 um spine between their inner
# edges and a 12 um channel along each outer edge. The core height is
# rounded down to whole rows, so the north channel loses the remainder and
# stays under 12 um.
set site asap7sc7p5t
set row_height 0.270
set region_width 20.0
set column_channel 10.0
set spine 12.0
set edge_channel 12.0

set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "score_partition"} {
        if {![regexp {u_partition_([0-7])$} [$inst getName] -> index]} {
            error "floorplan: partition [$inst getName] has no number"
        }
        dict set partitions $index $inst
    }
}
if {[dict size $partitions] != 8} {
    error "floorplan: found [dict size $partitions] partitions, not 8"
}
set master [[dict get $partitions 0] getMaster]
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]

set margin [expr {4 * $row_height}]
set width [expr {2 * $region_width + 4 * $partition_width + 3 * $column_channel}]
set height [expr {2 * $edge_channel + 2 * $partition_height + $spine}]
set height [expr {floor($height / $row_height) * $row_height}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
puts [format "floorplan: partitions %.3f x %.3f um, core %.3f x %.3f um, die %.3f x %.3f um" \
    $partition_width $partition_height $width $height $die_width $die_height]

initialize_floorplan -site $site -die_area "0 0 $die_width $die_height" \
    -core_area "$margin $margin [expr {$margin + $width}] [expr {$margin + $height}]"
source [file join [setting PLATFORM_DIR] openRoad make_tracks.tcl]
set_layers

# ---------------------------------------------------------------- Partitions

# Partition p sits in column p/2 (0 west) and row p mod 2 (0 north). The
# north row is mirrored (MX), so both rows turn their inner edge to the spine.
dict for {index inst} $partitions {
    set column [expr {$index / 2}]
    set row [expr {$index % 2}]
    set x [expr {$margin + $region_width + $column * ($partition_width + $column_channel)}]
    if {$row == 0} {
        set y [expr {$margin + $edge_channel + $partition_height + $spine}]
        set orientation MX
    } else {
        set y [expr {$margin + $edge_channel}]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orientation
    $inst setPlacementStatus FIRM
}

# The spine and the channels carry wires and their repeaters. Global
# placement may fill them to a quarter at most, so the units stay in the
# west and east regions; the partial blockages go after global placement.
set wire_density 25
set array_x0 [expr {$margin + $region_width}]
set array_x1 [expr {$array_x0 + 4 * $partition_width + 3 * $column_channel}]
set wire_areas [list \
    [list $array_x0 $margin $array_x1 [expr {$margin + $edge_channel}]] \
    [list $array_x0 [expr {$margin + $edge_channel + $partition_height}] \
          $array_x1 [expr {$margin + $edge_channel + $partition_height + $spine}]] \
    [list $array_x0 [expr {$margin + $edge_channel + 2 * $partition_height + $spine}] \
          $array_x1 [expr {$margin + $height}]]]
for {set column 1} {$column < 4} {incr column} {
    set x0 [expr {$array_x0 + $column * $partition_width + ($column - 1) * $column_channel}]
    lappend wire_areas [list $x0 $margin [expr {$x0 + $column_channel}] [expr {$margin + $height}]]
}
foreach area $wire_areas {
    lassign $area x0 y0 x1 y1
    set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setMaxDensity $wire_density
}

# ---------------------------------------------------------------- Taps

set block_keepout 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $block_keepout -halo_width_y $block_keepout

# ---------------------------------------------------------------- Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and M5/M6 straps where the top's own cells stand, M7 over all of it
# to meet the partitions' M6 straps, and M8/M9 for the supply alone. The
# M9 straps are the supply pins. M8 and M9 are as thin as M7, so their pitch
# comes from the early drop run with the feed points it assumes.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The M7 pairs are spaced so that one pair stands over the middle of every
# partition. Sign-off's drop analysis draws a partition's current from the
# middle of each of its M6 straps, and a pair 5 um away from it left 9 mV in
# those straps alone. Eleven pairs fit between neighbouring columns.
set core_x [expr {$margin}]
set column_step [expr {[microns [lindex [[dict get $partitions 2] getLocation] 0]] \
    - [microns [lindex [[dict get $partitions 0] getLocation] 0]]}]
set m7_pitch [expr {$column_step / round($column_step / 10.8)}]
set m7_pair 0.8
set partition_middle [expr {[microns [lindex [[dict get $partitions 0] getLocation] 0]] + $partition_width / 2}]
set m7_offset [expr {fmod($partition_middle - $m7_pair / 2 - $core_x, $m7_pitch)}]
puts [format "floorplan: M7 pairs on a %.3f um pitch, offset %.3f um" $m7_pitch $m7_offset]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 16.2 -offset 2.0

# The M9 pairs follow the same rule, eight to a column step, so that every
# second pair, where the feed points are, stands over a partition's middle.
set m9_pitch [expr {$column_step / 8}]
set m9_pair 3.2
set m9_offset [expr {fmod($partition_middle - $m9_pair / 2 - $core_x, 2 * $m9_pitch)}]
puts [format "floorplan: M9 pairs on a %.3f um pitch, offset %.3f um" $m9_pitch $m9_offset]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The partitions' M6 straps meet the M7 straps that cross them
define_pdn_grid -name partitions -macro -cells score_partition \
    -halo "$block_keepout $block_keepout $block_keepout $block_keepout"
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ---------------------------------------------------------------- Pins

# West port and the core's clock, reset and test pins on the west edge, the
# east port on the east edge, the register port and its clock on the north.
# The scan pins of the top's own chains (16 to 21) only get a place on the
# west edge here: the stitch moves each beside its chain's first or last
# flop, since the chains' regions are known only after placement.
proc port_names {patterns} {
    return [lmap port [get_ports $patterns] {get_full_name $port}]
}
set_io_pin_constraint -pin_names [port_names {west_* core_clk core_rst_n scan_*}] -region left:*
set_io_pin_constraint -pin_names [port_names {east_*}] -region right:*
set_io_pin_constraint -pin_names [port_names {ahb_* fabric_clk}] -region top:*
place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 2.0

save_stage 2_floorplan
report_design_area
