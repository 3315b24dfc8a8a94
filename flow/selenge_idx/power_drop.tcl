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

# The top's cells at the default activity; each partition at its planned
# power, which counts every one of its eight macros accessed (4 mW each),
# their clock pins and its own logic at the upper end.
set_power_activity -input -activity 0.1
report_power > $report_dir/drop.power.rpt
set partition_power [setting DROP_PARTITION_POWER]
foreach inst [get_cells u_partition_*] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power $partition_power
}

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

    # Worst drop at any cell's or partition's supply pin
    set reference [expr {$net eq "VDD" ? $supply : 0.0}]
    set worst 0.0
    set where ""
    set voltages [open $report_dir/drop.$net.voltage.csv]
    gets $voltages
    while {[gets $voltages line] >= 0} {
        lassign [split $line ,] inst pin layer x y volts
        set drop [expr {abs($volts - $reference)}]
        if {$drop > $worst} {
            set worst $drop
            set where "$inst at ($x, $y)"
        }
    }
    close $voltages
    puts $summary [format "%s: %d feed points, worst drop %.1f mV (%.2f%% of %.2f V) at %s" $net \
        [dict get $points $net] [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply $where]
}
close $summary
