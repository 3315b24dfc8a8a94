# selenge_idx clock trees, then hold and setup repair at the slow and fast corners

source [file join [file dirname [info script]] .. common.tcl]

open_stage_corners 6_place
set_routing_layers -clock [setting CLOCK_ROUTING_LAYERS]

# Clock wires are estimated at M5's resistance, as in the partition; the
# trunks run on M4 to M7.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- Ports

buffer_ports -inputs -outputs
detailed_placement

# ---------------------------------------------------------------- Trees

# core_clk enters at the west edge and reaches the west region, the spine
# and channels of the array, and the east region. Almost every register of
# the top sits behind a clock gate, and placement spreads a gate's registers
# over several of these areas, so one gate whose registers spanned the die
# set the latency of the whole balanced tree. Each gate is therefore copied
# once for every area that holds its registers, and the copies hang from
# taps on the spine: one at each column's clock pins and one where the spine
# meets each region. The tree builder keeps the taps, builds the way along
# the spine to them and the trees below them, and balances it all. The
# partitions' clock pins are sinks whose models carry the latency of their
# own trees (max_clock_tree_path, about 190 ps at SS), so the tree reaches
# those pins that much before the top's registers.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]

# Floorplan: the array's columns and rows, the spine between the rows
set column_pins {}
set array_x0 1e9
set array_x1 -1e9
set array_y0 1e9
set array_y1 -1e9
set spine_y0 -1e9
set spine_y1 1e9
foreach inst [instances_of score_partition] {
    set box [$inst getBBox]
    set array_x0 [expr {min($array_x0, [microns [$box xMin]])}]
    set array_x1 [expr {max($array_x1, [microns [$box xMax]])}]
    set array_y0 [expr {min($array_y0, [microns [$box yMin]])}]
    set array_y1 [expr {max($array_y1, [microns [$box yMax]])}]
    if {[$inst getOrient] eq "MX"} {
        set spine_y1 [expr {min($spine_y1, [microns [$box yMin]])}]
    } else {
        set spine_y0 [expr {max($spine_y0, [microns [$box yMax]])}]
    }
    lappend column_pins [microns [lindex [[$inst findITerm core_clk] getAvgXY] 1]]
}
set column_pins [lsort -real -unique $column_pins]
set spine_middle [expr {($spine_y0 + $spine_y1) / 2}]

proc center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# West region, east region, or the column whose clock pins are nearest
proc clock_band {x} {
    if {$x < $::array_x0} {
        return west
    }
    if {$x > $::array_x1} {
        return east
    }
    set nearest 0
    for {set column 1} {$column < [llength $::column_pins]} {incr column} {
        if {abs($x - [lindex $::column_pins $column]) < abs($x - [lindex $::column_pins $nearest])} {
            set nearest $column
        }
    }
    return column_$nearest
}

# The band, then the half of a region, or the channel of a column: the spine,
# an outer edge channel, or the north or south half of a column channel
proc clock_area {x y} {
    set band [clock_band $x]
    set half [expr {$y >= $::spine_middle ? "north" : "south"}]
    if {$band in {west east}} {
        return ${band}_$half
    } elseif {$y >= $::spine_y0 && $y <= $::spine_y1} {
        return ${band}_spine
    } elseif {$y > $::array_y1 || $y < $::array_y0} {
        return ${band}_${half}_edge
    }
    return ${band}_${half}_channel
}

# Gates: one copy for each area that holds registers of the gate, at the
# middle of those registers. The original keeps the area with the most.
file mkdir [stage_file reports]
set structure [open [stage_file reports/7_cts.clock_structure.rpt] w]
set gate_count 0
foreach gate [instances_of ICG*] {
    if {[[$gate findITerm CLK] getNet] ne $clock_net} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set areas {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend areas [clock_area {*}[center [$iterm getInst]]] $iterm
        }
    }
    set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
        [concat {*}[lmap {area iterms} $areas {list $area [llength $iterms]}]]] 0]
    regsub -all {[^A-Za-z0-9]+} [$gate getName] _ base
    dict for {area iterms} $areas {
        if {$area eq $largest} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] ${base}_$area]
            set net [odb::dbNet_create $block ${base}_${area}_clock]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $net
            }
        }
        set points [lmap iterm $iterms {center [$iterm getInst]}]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        $copy setLocation [dbu $x] [dbu $y]
        $copy setPlacementStatus PLACED
        incr gate_count
        puts $structure [format "gate %-60s %-22s %4d registers at (%.1f, %.1f)" [$copy getName] $area \
            [llength $iterms] $x $y]
    }
}

# Taps: a buffer on the middle of the spine at each column's clock pins and
# CLOCK_TAP_INSET into each region, with every sink of its band behind it.
# The tap cell is none of the tree's own cells, and dont_touch holds it,
# since the tree builder moves and copies its own cells.
set tap_cell [setting CLOCK_TAP_CELL]
set tap_master [[ord::get_db] findMaster $tap_cell]
if {$tap_master eq "NULL"} {
    error "clock tree: no cell $tap_cell for the taps"
}
set tap_x [dict create \
    west [expr {$array_x0 - [setting CLOCK_TAP_INSET]}] \
    east [expr {$array_x1 + [setting CLOCK_TAP_INSET]}]]
for {set column 0} {$column < [llength $column_pins]} {incr column} {
    dict set tap_x column_$column [lindex $column_pins $column]
}
set bands {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq "score_partition"} {
        set x [microns [lindex [$iterm getAvgXY] 1]]
    } else {
        set x [lindex [center [$iterm getInst]] 0]
    }
    dict lappend bands [clock_band $x] $iterm
}
dict for {band iterms} $bands {
    set tap [odb::dbInst_create $block $tap_master clock_tap_$band]
    set net [odb::dbNet_create $block clock_tap_${band}_net]
    $net setSigType CLOCK
    [$tap findITerm A] connect $clock_net
    [$tap findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    $tap setLocation [dbu [dict get $tap_x $band]] [dbu $spine_middle]
    $tap setPlacementStatus PLACED
    set_dont_touch [get_cells [$tap getName]]
    puts $structure [format "tap  %-60s %4d sinks at (%.1f, %.1f)" [$tap getName] [llength $iterms] \
        [dict get $tap_x $band] $spine_middle]
}
puts $structure "core_clk: $gate_count clock gates, [dict size $bands] taps on the spine"
close $structure
detailed_placement

estimate_parasitics -placement
clock_tree_synthesis -max_skew [setting CLOCK_MAX_SKEW] -buf_list [setting CLOCK_BUFFERS]
report_cts -out_file [stage_file reports/7_cts.tree.rpt]

# ---------------------------------------------------------------- Scan order

# The chains were stitched by location before there was a tree, so two
# neighbours in a chain often hang on different leaves, and every such hop
# needs hold buffers for the skew between them. Each chain of the top is
# cut again so that the flops of one leaf follow each other: leaves are
# taken in the order in which the chain first met them, and within a leaf
# each next flop is the one nearest the flop before, starting from the
# scan_in pin. The ports, the output buffer and the membership do not change.
set block [ord::get_db_block]
set sync_first [setting SCAN_SYNC_FIRST]

proc location {object} {
    set box [$object getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc wire_length {flops} {
    set length 0.0
    set last ""
    foreach flop $flops {
        set here [location $flop]
        if {$last ne ""} {
            set length [expr {$length + [distance $last $here]}]
        }
        set last $here
    }
    return $length
}

# The flops of one leaf, each next one nearest the one before
proc nearest_first {flops start} {
    set remaining [lmap flop $flops {list $flop [location $flop]}]
    set here $start
    set ordered {}
    while {[llength $remaining]} {
        set best 0
        set best_distance [distance $here [lindex $remaining 0 1]]
        for {set index 1} {$index < [llength $remaining]} {incr index} {
            set candidate [distance $here [lindex $remaining $index 1]]
            if {$candidate < $best_distance} {
                set best $index
                set best_distance $candidate
            }
        }
        lassign [lindex $remaining $best] flop here
        lappend ordered $flop
        set remaining [lreplace $remaining $best $best]
    }
    return $ordered
}

proc is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Repair may repeat a scan wire with a pair of inverters as well as a buffer
proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Scan inputs on a net, through buffers only
proc scan_inputs_behind {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[is_buffer $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# A net that nothing reads any more goes, with the buffers behind it
proc remove_unread {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return
        }
        set buffer [$driver getInst]
        set upstream [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $upstream
    }
}

set report [open [stage_file reports/7_cts.chains.rpt] w]
foreach chain [dict keys [dict create {*}[setting SCAN_CHAINS]]] {
    set scan_in [$block findBTerm scan_in\[$chain\]]
    set tail [$block findInst scan_out_buffer_$chain]
    if {$scan_in eq "NULL" || $tail eq "NULL"} {
        error "scan order: chain $chain has no scan_in port or no scan_out_buffer_$chain"
    }

    # The chain as stitched, head first
    set head [scan_inputs_behind [$scan_in getNet]]
    if {[llength $head] != 1} {
        error "scan order: scan_in\[$chain\] reaches [llength $head] scan inputs"
    }
    set head_net [[lindex $head 0] getNet]
    set order {}
    set flop [[lindex $head 0] getInst]
    while {1} {
        lappend order $flop
        if {[llength $order] > [llength [instances_of SDFH*]]} {
            error "scan order: chain $chain does not end"
        }
        set next [scan_inputs_behind [[$flop findITerm QN] getNet]]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            error "scan order: [$flop getName] drives [llength $next] scan inputs"
        }
        set flop [[lindex $next 0] getInst]
    }
    set tail_flop [[[[$tail findITerm A] getNet] getFirstOutput] getInst]
    while {[is_buffer $tail_flop]} {
        set tail_flop [[[[$tail_flop findITerm A] getNet] getFirstOutput] getInst]
    }
    if {$tail_flop ne [lindex $order end]} {
        error "scan order: chain $chain does not end at scan_out_buffer_$chain"
    }

    # Flops grouped by leaf, leaves in the order first met
    set leaves {}
    foreach flop $order {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set reordered {}
    set here [location $scan_in]
    foreach flops [dict values $leaves] {
        lappend reordered {*}[nearest_first $flops $here]
        set here [location [lindex $reordered end]]
    }

    # The last flop that is no synchronizer's first stage ends the chain
    set keeper [llength $reordered]
    while {[incr keeper -1] >= 0} {
        set name [[lindex $reordered $keeper] getName]
        set first_stage 0
        foreach pattern $sync_first {
            if {[string match $pattern $name]} {
                set first_stage 1
            }
        }
        if {!$first_stage} {
            break
        }
    }
    set reordered [concat [lreplace $reordered $keeper $keeper] [list [lindex $reordered $keeper]]]

    # Rewire: each scan input to the output of the flop before it
    set old_nets {}
    foreach flop $order {
        set iterm [$flop findITerm SI]
        lappend old_nets [$iterm getNet]
        $iterm disconnect
    }
    lappend old_nets [[$tail findITerm A] getNet]
    [$tail findITerm A] disconnect
    set previous $head_net
    foreach flop $reordered {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    [$tail findITerm A] connect $previous
    foreach net [lsort -unique $old_nets] {
        if {$net ne $head_net} {
            remove_unread $net
        }
    }

    set hops_before 0
    set hops_after 0
    foreach {list count} {order hops_before reordered hops_after} {
        set last ""
        foreach flop [set $list] {
            set leaf [[$flop findITerm CLK] getNet]
            if {$last ne "" && $leaf ne $last} {
                incr $count
            }
            set last $leaf
        }
    }
    puts $report [format "chain %d: %d flops on %d leaves, hops between leaves %d before, %d after, %.0f um between flops before, %.0f after" \
        $chain [llength $order] [dict size $leaves] $hops_before $hops_after [wire_length $order] [wire_length $reordered]]
}
close $report

# ---------------------------------------------------------------- Repair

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

# Clock arrival at the partitions' pins against the top's own registers
set report [stage_file reports/7_cts.partition_clocks.rpt]
close [open $report w]
foreach corner {ss ff} {
    report_clock_latency -clock core_clk -scenes $corner >> $report
    report_clock_latency -clock core_clk -scenes $corner -include_internal_latency >> $report
    foreach pin [get_pins u_partition_*/core_clk] {
        report_arrival -scene $corner [get_full_name $pin] >> $report
    }
}

save_stage 7_cts
