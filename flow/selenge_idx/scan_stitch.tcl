# selenge_idx scan chains by location, of equal length within each clock, with their pins on the west edge

source [file join [file dirname [info script]] .. common.tcl]

open_stage 4_gplace
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN_CHAINS lists {chain clock} pairs; chains of one clock share its flops.
# SCAN_SYNC_FIRST names the synchronizers' first stages.
set chain_clocks [setting SCAN_CHAINS]
set sync_first [setting SCAN_SYNC_FIRST]

proc center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The clock port behind a flop, through clock gates and buffers
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "scan stitch: the clock of [$inst getName] comes from no port"
}

proc is_sync_first {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# ---------------------------------------------------------------- Flops by clock

set flops_by_clock {}
set location {}
foreach inst [instances_of SDFH*] {
    dict lappend flops_by_clock [clock_root $inst] $inst
    dict set location $inst [center $inst]
}
dict for {clock flops} $flops_by_clock {
    puts "scan stitch: [llength $flops] scan flops on $clock"
}

set chains_by_clock {}
foreach {chain clock} $chain_clocks {
    dict lappend chains_by_clock $clock $chain
}
foreach clock [dict keys $flops_by_clock] {
    if {![dict exists $chains_by_clock $clock]} {
        error "scan stitch: no chain takes the flops on $clock"
    }
}

# ---------------------------------------------------------------- Regions

# The top's core flops lie in the west region, the east region and along
# the spine and channels between them, and every chain's pins are on the
# west edge. The flops of one clock are split by x into a west part for
# half the chains, rounded up, and an east part for the rest, so that as few
# chains as possible cross the array. Each part is then cut into bands by y,
# one chain each, south first. Chain sizes are fixed first, so that every
# chain of a clock has the same length within one flop.
proc sorted_by {flops axis} {
    set keyed [lmap flop $flops {list {*}[dict get $::location $flop] $flop}]
    return [lmap item [lsort -real -index $axis $keyed] {lindex $item 2}]
}

proc bands {flops sizes} {
    set sorted [sorted_by $flops 1]
    set parts {}
    set first 0
    foreach size $sizes {
        lappend parts [lrange $sorted $first [expr {$first + $size - 1}]]
        incr first $size
    }
    return $parts
}

# ---------------------------------------------------------------- Order

# A chain runs east through the south half of its band and back west through
# the north half, in columns of 5.4 um (20 rows) swept up and down in turn,
# so that both of its ends lie toward the west edge.
proc columns {flops eastward} {
    set width 5.4
    set keyed {}
    foreach flop $flops {
        lassign [dict get $::location $flop] x y
        lappend keyed [list [expr {int(floor($x / $width))}] $y $flop]
    }
    set ordered {}
    set columns [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
    if {!$eastward} {
        set columns [lreverse $columns]
    }
    set northward 1
    foreach column $columns {
        set members [lsearch -all -inline -integer -index 0 $keyed $column]
        set members [lsort -real -index 1 [expr {$northward ? "-increasing" : "-decreasing"}] $members]
        foreach item $members {
            lappend ordered [lindex $item 2]
        }
        set northward [expr {!$northward}]
    }
    return $ordered
}

proc loop {flops} {
    set ys [lsort -real [lmap flop $flops {lindex [dict get $::location $flop] 1}]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set south {}
    set north {}
    foreach flop $flops {
        if {[lindex [dict get $::location $flop] 1] < $middle} {
            lappend south $flop
        } else {
            lappend north $flop
        }
    }
    return [concat [columns $south 1] [columns $north 0]]
}

set orders {}
dict for {clock chains} $chains_by_clock {
    set flops [dict get $flops_by_clock $clock]
    set chains [lsort -integer $chains]
    set count [llength $chains]
    set total [llength $flops]
    set sizes {}
    for {set index 0} {$index < $count} {incr index} {
        lappend sizes [expr {($index + 1) * $total / $count - $index * $total / $count}]
    }
    set west_count [expr {($count + 1) / 2}]
    set west_sizes [lrange $sizes 0 [expr {$west_count - 1}]]
    set east_sizes [lrange $sizes $west_count end]
    set by_x [sorted_by $flops 0]
    set west_total [tcl::mathop::+ 0 {*}$west_sizes]
    set parts [bands [lrange $by_x 0 [expr {$west_total - 1}]] $west_sizes]
    if {[llength $east_sizes]} {
        lappend parts {*}[bands [lrange $by_x $west_total end] $east_sizes]
    }

    foreach chain $chains members $parts {
        set order [loop $members]

        # A chain never ends on a synchronizer's first stage: the last flop
        # that is none moves to the end.
        set keeper [llength $order]
        while {[incr keeper -1] >= 0 && [is_sync_first [lindex $order $keeper] $sync_first]} {}
        if {$keeper < 0} {
            error "scan stitch: chain $chain holds only synchronizers' first stages"
        }
        set order [concat [lreplace $order $keeper $keeper] [list [lindex $order $keeper]]]
        dict set orders $chain $order
    }
}

# ---------------------------------------------------------------- Pins

# Each chain's scan_in and scan_out go to the west edge beside the chain's
# first and last flop, on the nearest M4 track that no other pin on M4 holds
# within two tracks. The pins keep the size that the floorplan gives pins
# on M4.
set pin_layer M4
set pin_length 0.084
set pin_width 0.024
set die [$block getDieArea]
set west_edge [microns [$die xMin]]
set tracks [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridY]]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]

proc edge_pins_on {layer edge_x} {
    set taken {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer && [$box xMin] == $edge_x} {
                    lappend taken [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
    }
    return $taken
}

proc free_track {y} {
    set wanted [dbu $y]
    set nearest [lsearch -sorted -integer -bisect $::tracks $wanted]
    for {set step 0} {$step < [llength $::tracks]} {incr step} {
        foreach index [list [expr {$nearest - $step}] [expr {$nearest + 1 + $step}]] {
            if {$index < 0 || $index >= [llength $::tracks]} {
                continue
            }
            set track [lindex $::tracks $index]
            set clear 1
            foreach taken $::taken {
                if {abs($taken - $track) < 2 * $::track_pitch} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $track
            }
        }
    }
    error "scan stitch: no free $::pin_layer track on the west edge near $y um"
}

proc move_pin {name y} {
    set bterm [[ord::get_db_block] findBTerm $name]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set ::taken [lsearch -all -inline -not -exact $::taken [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set track [free_track $y]
    place_pin -pin_name $name -layer $::pin_layer -pin_size [list $::pin_length $::pin_width] \
        -location [list [expr {$::west_edge + $::pin_length / 2}] [microns $track]]
    lappend ::taken $track
    return [microns $track]
}

set taken [edge_pins_on $pin_layer [$die xMin]]
set pin_places {}
dict for {chain order} $orders {
    set in_y [move_pin scan_in\[$chain\] [lindex [dict get $location [lindex $order 0]] 1]]
    set out_y [move_pin scan_out\[$chain\] [lindex [dict get $location [lindex $order end]] 1]]
    dict set pin_places $chain [list $in_y $out_y]
}

# ---------------------------------------------------------------- Stitch

# A net that nothing reads goes, with the tie or buffer that drives it, and
# so on back along the buffers. Left in place, the old net of a scan output
# keeps the port's name, and a netlist written from the layout then gives
# the port two drivers.
proc remove_unread {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set upstream NULL
        if {$driver ne "NULL"} {
            set master [[$driver getMaster] getName]
            if {![string match TIE* $master] && ![string match BUF* $master]} {
                return
            }
            if {[string match BUF* $master]} {
                set upstream [[$driver findITerm A] getNet]
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $upstream
    }
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set core_west [microns [[$block getCoreArea] xMin]]
file mkdir [stage_file reports]
set report [open [stage_file reports/5_stitch.chains.rpt] w]
dict for {chain order} $orders {
    set scan_in [$block findBTerm scan_in\[$chain\]]
    set scan_out [$block findBTerm scan_out\[$chain\]]

    # Head: scan_in[i] to the first flop
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_chain_$chain"]
        $scan_in connect $in_net
    }
    set previous_net $in_net
    foreach flop $order {
        [$flop findITerm SI] connect $previous_net
        set previous_net [output_net $flop]
    }

    # Tail: the last flop through a buffer to scan_out[i]. The tie that
    # stood in for the chain in the RTL goes, with any buffer behind it.
    set old_net [$scan_out getNet]
    $scan_out disconnect
    remove_unread $old_net
    set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
    $scan_out connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
    lassign [dict get $pin_places $chain] in_y out_y
    $buffer setLocation [dbu $core_west] [dbu $out_y]
    $buffer setPlacementStatus PLACED

    set length 0.0
    set last {}
    foreach flop $order {
        set here [dict get $location $flop]
        if {$last ne ""} {
            set length [expr {$length + [distance $last $here]}]
        }
        set last $here
    }
    set pin_wires [expr {[distance [list $west_edge $in_y] [dict get $location [lindex $order 0]]] \
        + [distance [dict get $location [lindex $order end]] [list $west_edge $out_y]]}]
    puts $report [format "chain %d: %d flops, %.0f um between flops, %.0f um to the pins, scan_in at y %.3f, scan_out at y %.3f, first %s, last %s" \
        $chain [llength $order] $length $pin_wires $in_y $out_y [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts [format "scan stitch: chain %d has %d flops" $chain [llength $order]]
}
close $report
global_connect

save_stage 5_stitch

# Placed layout and netlist for the checks that read no database
write_def [stage_file 5_stitch.def]
write_verilog [stage_file 5_stitch.v]
