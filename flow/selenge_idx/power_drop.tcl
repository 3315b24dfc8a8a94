# selenge_idx early static drop: the placed top at the typical corner, fed at its feed points

source [file join [file dirname [info script]] .. common.tcl]

open_stage [setting DROP_STAGE]
set block [ord::get_db_block]
set report_dir [stage_file reports]
file mkdir $report_dir

# The platform leaves M8 and M9 without resistance. Both are priced at
# 0.4 ohm a square (10 ohm/um at the 0.04 um minimum width), a little above
# the extraction rules, so that the drop is not read low.
set_layer_rc -layer M8 -resistance 0.010
set_layer_rc -layer M9 -resistance 0.010

# ---------------------------------------------------------------- Power

# The top's cells at the default activity; each partition at the power
# that DROP_PARTITION_POWER gives it.
set_power_activity -input -activity 0.1
report_power > $report_dir/drop.power.rpt
set partition_power [setting DROP_PARTITION_POWER]

# ---------------------------------------------------------------- Partition current

# Sign-off draws a partition's current at the middle of each of its M6
# straps. Left as they are, the partition's supply pins would take the
# current at every via along the straps, and a grid that read under 1% at
# the partitions here read 2.8% at sign-off. For this session only, each
# partition's straps become plain wires of their nets, and a stand-in of
# the same outline, whose supply pins are short pieces at the middles of
# the straps, draws the partition's power.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions $inst
    }
}
if {[llength $partitions] == 0} {
    error "power_drop: the top has no hardened partition"
}
set partition_master [[lindex $partitions 0] getMaster]

proc microns_text {value} {
    return [format %.4f [microns $value]]
}

set stand_in_name [$partition_master getName]_current
set lef_file $report_dir/drop.$stand_in_name.lef
set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
puts $lef "MACRO $stand_in_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $lef "  SIZE [microns_text [$partition_master getWidth]] BY [microns_text [$partition_master getHeight]] ;"
set stand_in_pieces 0
foreach mterm [$partition_master getMTerms] {
    set use [$mterm getSigType]
    if {$use ni {POWER GROUND}} {
        continue
    }
    puts $lef "  PIN [$mterm getName]\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            # A square of the strap's width at its middle
            if {[$box getDX] >= [$box getDY]} {
                set middle [expr {([$box xMin] + [$box xMax]) / 2}]
                set half [expr {[$box getDY] / 2}]
                set piece [list [expr {$middle - $half}] [$box yMin] [expr {$middle + $half}] [$box yMax]]
            } else {
                set middle [expr {([$box yMin] + [$box yMax]) / 2}]
                set half [expr {[$box getDX] / 2}]
                set piece [list [$box xMin] [expr {$middle - $half}] [$box xMax] [expr {$middle + $half}]]
            }
            puts $lef "      LAYER [[$box getTechLayer] getName] ;"
            puts $lef "        RECT [join [lmap value $piece {microns_text $value}]] ;"
            incr stand_in_pieces
        }
    }
    puts $lef "    END\n  END [$mterm getName]"
}
puts $lef "END $stand_in_name\nEND LIBRARY"
close $lef
read_lef -library $lef_file
set stand_in_master [[ord::get_db] findMaster $stand_in_name]
set stand_ins {}

foreach partition $partitions {
    set transform [$partition getTransform]
    foreach iterm [$partition getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set swire [odb::dbSWire_create [$iterm getNet] ROUTED]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [$box getBox]
                $transform apply $rect
                odb::dbSBox_create $swire [$box getTechLayer] [$rect xMin] [$rect yMin] \
                    [$rect xMax] [$rect yMax] STRIPE
            }
        }
        $iterm disconnect
    }
    set stand_in [odb::dbInst_create $block $stand_in_master [$partition getName]_current]
    dict set stand_ins [$stand_in getName] [$partition getName]
    $stand_in setOrient [$partition getOrient]
    $stand_in setLocation {*}[$partition getLocation]
    $stand_in setPlacementStatus FIRM
    foreach iterm [$stand_in getITerms] {
        $iterm connect [$block findNet [[$iterm getMTerm] getName]]
    }
    set_pdnsim_inst_power -inst [$partition getName] -power 0.0
    set_pdnsim_inst_power -inst [$stand_in getName] -power $partition_power
}
puts "power_drop: [llength $partitions] partitions, each drawn at $stand_in_pieces strap middles"

# ---------------------------------------------------------------- Feed points

# A net is fed where its M9 and M8 straps cross, which is where the solver
# has nodes: at every FEED_STRIDE_X-th M9 strap and every FEED_STRIDE_Y-th
# M8 strap. VSS takes the M8 straps half a stride up from VDD's, so that
# the points of the two nets alternate along each column.
set stride_x [setting DROP_FEED_STRIDE_X]
set stride_y [setting DROP_FEED_STRIDE_Y]
set supply [setting DROP_SUPPLY]

proc strap_centres {net_name layer} {
    set centres {}
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            if {[$box getDX] < [$box getDY]} {
                lappend centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            } else {
                lappend centres [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    return [lsort -real -unique $centres]
}

set points {}
foreach {net volts phase} [list VDD $supply 0 VSS 0.0 [expr {$stride_y / 2}]] {
    set file_name $report_dir/drop.$net.sources
    set sources [open $file_name w]
    set count 0
    set columns [strap_centres $net M9]
    set rows [strap_centres $net M8]
    for {set column 0} {$column < [llength $columns]} {incr column $stride_x} {
        set shift [expr {($column / $stride_x) % 2 ? $stride_y / 2 : 0}]
        for {set row [expr {($phase + $shift) % $stride_y}]} {$row < [llength $rows]} {incr row $stride_y} {
            puts $sources [format "%.3f, %.3f, 0.1, %.3f" [lindex $columns $column] [lindex $rows $row] $volts]
            lappend feeds($net) [list [lindex $columns $column] [lindex $rows $row]]
            incr count
        }
    }
    close $sources
    dict set points $net $count
}

# The same points as the sign-off's feed points
set listing [open $report_dir/drop.sources.toml w]
foreach net {VDD VSS} {
    puts $listing "sources.$net = \["
    foreach point $feeds($net) {
        puts $listing [format "    \[\"M9\", %.3f, %.3f\]," {*}$point]
    }
    puts $listing "\]"
}
close $listing

# ---------------------------------------------------------------- Drop

set summary [open $report_dir/drop.rpt w]
puts $summary [format "partitions %.1f mW each, supply %.3f V, feed points on every %d M9 and %d M8 straps" \
    [expr {1000.0 * $partition_power}] $supply $stride_x $stride_y]
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    analyze_power_grid -net $net -vsrc $report_dir/drop.$net.sources \
        -voltage_file $report_dir/drop.$net.voltage.csv -enable_em \
        -em_outfile $report_dir/drop.$net.current.csv

    # Worst drop at any cell's or partition's supply pin, and the worst of
    # the partitions alone
    set reference [expr {$net eq "VDD" ? $supply : 0.0}]
    set worst 0.0
    set where ""
    set worst_partition 0.0
    set where_partition ""
    set voltages [open $report_dir/drop.$net.voltage.csv]
    gets $voltages
    while {[gets $voltages line] >= 0} {
        lassign [split $line ,] inst pin layer x y volts
        set drop [expr {abs($volts - $reference)}]
        if {[dict exists $stand_ins $inst]} {
            set inst [dict get $stand_ins $inst]
            if {$drop > $worst_partition} {
                set worst_partition $drop
                set where_partition "$inst at ($x, $y)"
            }
        }
        if {$drop > $worst} {
            set worst $drop
            set where "$inst at ($x, $y)"
        }
    }
    close $voltages
    if {$where_partition eq ""} {
        error "power_drop: no partition pin on $net in the solution"
    }
    puts $summary [format "%s: %d feed points, worst drop %.1f mV (%.2f%% of %.2f V) at %s" $net \
        [dict get $points $net] [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply $where]
    puts $summary [format "%s: partitions at most %.1f mV (%.2f%%) at %s" $net \
        [expr {1000 * $worst_partition}] [expr {100 * $worst_partition / $supply}] $where_partition]
}
close $summary
