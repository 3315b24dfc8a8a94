# Spare cells: groups of inert gates and flops on a grid over the level's logic

source [file join [file dirname [info script]] common.tcl]

open_stage 5_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set design [setting DESIGN]

# One group's cells. The mix follows the fixes this design has needed: ECO 1
# took AOI21, AND3, AO32 and inverters and its repair took buffers, ECO 2 a
# NAND2 and a NOR2. The rest is a reserve of each kind. The library has no
# mux, so an AO22 with an inverter stands in for one.
if {$design eq "selenge_idx"} {
    set group_mix {
        INVx2 2  BUFx2 1  BUFx4f 1  NAND2x1 2  NOR2x1 2  NAND3x1 1  NOR3x1 1
        AND3x1 1  AOI21x1 2  OAI21x1 1  AO32x1 1  AO22x1 1  SDFHx1 1
    }
} else {
    set group_mix {
        INVx2 2  BUFx2 1  NAND2x1 2  NOR2x1 2  AOI21x1 1  OAI21x1 1  AO22x1 1  SDFHx1 1
    }
}

# ---------------------------------------------------------------- Areas

# The partition's logic fills the inner strip above the key macros; the top's
# own logic fills the west and east regions beside the partition array. The
# groups keep clear of the macros, the channels and the core's edge rows.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set clearance 3.0

set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocks $inst
    }
}
if {[llength $blocks] == 0} {
    error "spare_cells: no macro or block in $design"
}
set block_x0 $core_x1
set block_x1 $core_x0
set block_y1 $core_y0
foreach inst $blocks {
    set box [$inst getBBox]
    set block_x0 [expr {min($block_x0, [microns [$box xMin]])}]
    set block_x1 [expr {max($block_x1, [microns [$box xMax]])}]
    set block_y1 [expr {max($block_y1, [microns [$box yMax]])}]
}

# Each area: name, box and the grid of groups over it. At the top the
# register file and its crossings sit in the north edge channel under their
# AHB pins, and the sorter along the spine, so the channels get groups too,
# but only where the top's own logic already stands (the density rule below).
if {$design eq "selenge_idx"} {
    set spine_y0 $core_y0
    set spine_y1 $core_y1
    foreach inst $blocks {
        set box [$inst getBBox]
        if {[microns [$box yMin]] > ($core_y0 + $core_y1) / 2} {
            set spine_y1 [expr {min($spine_y1, [microns [$box yMin]])}]
        } else {
            set spine_y0 [expr {max($spine_y0, [microns [$box yMax]])}]
        }
    }
    set areas [list \
        [list west $core_x0 $core_y0 $block_x0 $core_y1 2 8] \
        [list east $block_x1 $core_y0 $core_x1 $core_y1 2 8] \
        [list north $block_x0 [expr {$core_y1 - 12}] $block_x1 $core_y1 12 1] \
        [list spine $block_x0 $spine_y0 $block_x1 $spine_y1 12 1]]
    set clearance 2.0
    set least_neighbours 10
} else {
    set areas [list [list inner $core_x0 $block_y1 $core_x1 $core_y1 5 2]]
    set least_neighbours 0
}

# Cells of the RTL's units near a point, at their global placement; the
# repeaters that repair adds on the channels' long wires do not count
proc neighbours {x y radius} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^\\?u_[a-z]} [$inst getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] ix iy
        if {abs([microns $ix] - $x) < $radius && abs([microns $iy] - $y) < $radius} {
            incr count
        }
    }
    return $count
}

# ---------------------------------------------------------------- Groups

set site_width 0.054
set row_height 0.270
set created 0
file mkdir [stage_file reports]
set report [open [stage_file reports/spare_cells.rpt] w]

proc connect_tie {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "spare_cells: [[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect $net
}

foreach area $areas {
    lassign $area area_name x0 y0 x1 y1 columns rows
    set x0 [expr {$x0 + $clearance}]
    set y0 [expr {$y0 + $clearance}]
    set x1 [expr {$x1 - $clearance}]
    set y1 [expr {$y1 - $clearance}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set group "spare_${area_name}_${column}_${row}"
            set center_x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
            set center_y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
            set nearby_cells [neighbours $center_x $center_y 6.0]
            if {$nearby_cells < $least_neighbours} {
                puts $report [format "%-22s %8.3f %8.3f skipped, %d cells of logic within 6 um" \
                    $group $center_x $center_y $nearby_cells]
                continue
            }

            # Tie cells first, then the cells in one row from the centre on
            set low_net [odb::dbNet_create $block ${group}_low]
            set high_net [odb::dbNet_create $block ${group}_high]
            set cells {}
            foreach {name net} [list tie_low $low_net tie_high $high_net] {
                set master_name [expr {$name eq "tie_low" ? "TIELOx1" : "TIEHIx1"}]
                set inst [odb::dbInst_create $block [$db findMaster ${master_name}_ASAP7_75t_R] ${group}_$name]
                connect_tie $inst [expr {$name eq "tie_low" ? "L" : "H"}] $net
                lappend cells $inst
            }
            foreach {cell count} $group_mix {
                set master [$db findMaster ${cell}_ASAP7_75t_R]
                if {$master eq "NULL"} {
                    error "spare_cells: no master ${cell}_ASAP7_75t_R"
                }
                for {set index 0} {$index < $count} {incr index} {
                    set inst [odb::dbInst_create $block $master ${group}_[string tolower $cell]_$index]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal] || [$iterm isClocked]} {
                            $iterm connect $low_net
                        }
                    }
                    lappend cells $inst
                }
            }

            # Side by side on two rows about the centre; legalization moves them
            # onto free sites nearby
            set width 0.0
            foreach inst $cells {
                set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
            }
            set start_x [expr {$center_x - $width / 4}]
            set x $start_x
            set y [expr {$core_y0 + floor(($center_y - $core_y0) / $row_height) * $row_height}]
            foreach inst $cells {
                set cell_width [microns [[$inst getMaster] getWidth]]
                if {$x + $cell_width > $start_x + $width / 2 + $site_width} {
                    set x $start_x
                    set y [expr {$y + $row_height}]
                }
                $inst setLocation [dbu $x] [dbu $y]
                $inst setPlacementStatus PLACED
                set x [expr {$x + $cell_width}]
            }

            # Nearest logic, which tells what the group serves
            set modules {}
            foreach inst [$block getInsts] {
                if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
                    continue
                }
                lassign [$inst getLocation] ix iy
                if {abs([microns $ix] - $center_x) < 6 && abs([microns $iy] - $center_y) < 6} {
                    if {[regexp {^\\?(u_[a-z_]+)} [$inst getName] -> module]} {
                        dict incr modules $module
                    }
                }
            }
            set nearby [lrange [lsort -stride 2 -index 1 -integer -decreasing $modules] 0 5]
            puts $report [format "%-22s %8.3f %8.3f %3d cells  near: %s" $group $center_x $center_y \
                [llength $cells] $nearby]
            incr created [llength $cells]
        }
    }
}

# ---------------------------------------------------------------- Hold them

# dont_touch keeps repair, hold buffering and the threshold swaps away from
# the spares and their tie nets. The flops' clock pins are tied, so they are
# no sinks of the tree.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr placed
    }
}
puts $report [format "spare cells %d of %d standard cells (%.2f%%)" $created $placed [expr {100.0 * $created / $placed}]]
close $report
puts [format "spare_cells: %d spare cells in %s, %.2f%% of %d standard cells" $created $design \
    [expr {100.0 * $created / $placed}] $placed]

save_stage 5_spare
