# Scan chains by location: scan_in[i] to scan_out[i] through the scan flops of each chain's clock

source [file join [file dirname [info script]] common.tcl]

open_stage 4_gplace
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN_CHAINS lists {chain clock} pairs; chains of one clock share its flops
# by location. SCAN_SYNC_FIRST names the synchronizers' first stages.
set chain_clocks [setting SCAN_CHAINS]
set sync_first {}
if {[info exists ::env(SCAN_SYNC_FIRST)]} {
    set sync_first $::env(SCAN_SYNC_FIRST)
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_center {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set box [$bterm getBBox]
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

# Serpentine through bands of 5.4 um (20 rows), northward or southward
proc serpentine {flops northward} {
    set band_height 5.4
    set keyed {}
    foreach flop $flops {
        lassign [center $flop] x y
        set band [expr {int(floor($y / $band_height))}]
        lappend keyed [list $band $x $flop]
    }
    set ordered {}
    set bands [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
    if {!$northward} {
        set bands [lreverse $bands]
    }
    set eastward 1
    foreach band $bands {
        set members [lsearch -all -inline -integer -index 0 $keyed $band]
        set members [lsort -real -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $members]
        foreach item $members {
            lappend ordered [lindex $item 2]
        }
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# ---------------------------------------------------------------- Flops by clock

set flops_by_clock {}
foreach inst [instances_of SDFH*] {
    dict lappend flops_by_clock [clock_root $inst] $inst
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

# ---------------------------------------------------------------- Order

# The flops of one clock are cut into vertical strips, one a chain, taken
# west to east, and chains are given to strips in the order of their
# scan_in pins. Each strip goes up its half nearer the pins' edge and comes
# back down the other, so both ends of the chain lie by the pins.
set orders {}
dict for {clock chains} $chains_by_clock {
    set flops [dict get $flops_by_clock $clock]
    set pins [lmap chain $chains {list [lindex [port_center scan_in\[$chain\]] 0] $chain}]
    set chains [lmap item [lsort -real -index 0 $pins] {lindex $item 1}]
    set by_x [lsort -real -index 0 [lmap flop $flops {list [lindex [center $flop] 0] $flop}]]
    set count [llength $chains]
    set total [llength $by_x]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last [expr {($strip + 1) * $total / $count - 1}]
        set members [lmap item [lrange $by_x $first $last] {lindex $item 1}]
        set middle [median [lmap flop $members {lindex [center $flop] 0}]]
        set west {}
        set east {}
        foreach flop $members {
            if {[lindex [center $flop] 0] < $middle} {
                lappend west $flop
            } else {
                lappend east $flop
            }
        }
        set chain [lindex $chains $strip]
        lassign [port_center scan_in\[$chain\]] pin_x pin_y
        set pins_south [expr {$pin_y < [microns [[$block getDieArea] yMax]] / 2}]
        if {$pin_x <= $middle} {
            set outward $west
            set homeward $east
        } else {
            set outward $east
            set homeward $west
        }
        set order [concat [serpentine $outward $pins_south] [serpentine $homeward [expr {!$pins_south}]]]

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

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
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
    lassign [port_center scan_out\[$chain\]] x y
    $buffer setLocation [dbu $x] [dbu [expr {min(max($y, 1.0), [microns [[$block getDieArea] yMax]] - 1.0)}]]
    $buffer setPlacementStatus PLACED

    set length 0.0
    set last {}
    foreach flop $order {
        set here [center $flop]
        if {$last ne ""} {
            set length [expr {$length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
        }
        set last $here
    }
    puts $report [format "chain %d: %d flops, %.0f um between flops, first %s, last %s" \
        $chain [llength $order] $length [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts [format "scan stitch: chain %d has %d flops" $chain [llength $order]]
}
close $report
global_connect

save_stage 5_stitch

# Placed layout and netlist for the checks that read no database
write_def [stage_file 5_stitch.def]
write_verilog [stage_file 5_stitch.v]
