# Holds a placed partition and the flow's settings to the floorplan and scan targets.
# Run by OpenROAD on the placed DEF; prints PASS or FAIL for each item and exits 1 on any FAIL.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check_floorplan: $name is not set"
    }
    return $::env($name)
}

# CHECK_SKIP names items that a stage cannot meet yet; they are printed, not judged
set skipped {}
if {[info exists ::env(CHECK_SKIP)]} {
    set skipped $::env(CHECK_SKIP)
}

set failures 0
proc verdict {item ok detail} {
    if {$item in $::skipped} {
        puts "SKIP $item: not judged at this stage ($detail)"
    } elseif {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

# ---------------------------------------------------------------- Targets

# score_partition in its R0 frame: the inner edge is north
set utilization_least 50.0
set utilization_most 65.0
set aspect 1.3
set aspect_tolerance 0.02
set macro_keepout 2.0
set least_channel 14.0
set outer_band 86.5
set inner_ports {query_* core_clk core_rst_n scan_en}
set outer_ports {refill_* score_* scan_in* scan_out*}
set chain_count 2

# ---------------------------------------------------------------- Design

foreach lef [setting LEF_FILES] {
    read_lef $lef
}
read_def [setting CHECK_DEF]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# ---------------------------------------------------------------- Cells

set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
set bad_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match fakeram_256x128* $name] || [string match DFFHQx4* $name] || [string match DFF* $name]} {
        lappend bad_masters "[$inst getName] ($name)"
    }
}
verdict masters [expr {[llength $bad_masters] == 0}] \
    [expr {[llength $bad_masters] ? "not allowed: [lrange $bad_masters 0 4]" : "no fakeram_256x128, DFFHQx4 or non-scan flop"}]

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization >= $utilization_least && $utilization <= $utilization_most}] \
    [format "%.1f%% of the core (target %.0f to %.0f%%)" $utilization $utilization_least $utilization_most]

set ratio [expr {$die_height / $die_width}]
verdict outline [expr {abs($ratio - $aspect) <= $aspect_tolerance}] \
    [format "%.3f x %.3f um, height over width %.3f (target %.2f)" $die_width $die_height $ratio $aspect]

# ---------------------------------------------------------------- Macros

set by_group {}
foreach inst $macros {
    if {[regexp {u_key_ram_([0-7])} [$inst getName] -> index]} {
        dict set by_group $index $inst
    }
}
verdict macro_count [expr {[llength $macros] == 8 && [dict size $by_group] == 8}] \
    "[llength $macros] macros, [dict size $by_group] key RAMs numbered 0 to 7"

for {set group 0} {$group < 4 && [dict size $by_group] == 8} {incr group} {
    set west [dict get $by_group $group]
    set east [dict get $by_group [expr {$group + 4}]]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    set ok [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && $channel >= $least_channel
                  && [$west_box yMin] == [$east_box yMin]}]
    verdict macro_pair_$group $ok [format "%s %s and %s %s, channel %.2f um between their pin edges" \
        [$west getName] [$west getOrient] [$east getName] [$east getOrient] $channel]
}
set highest 0
foreach inst $macros {
    set highest [expr {max($highest, [um [[$inst getBBox] yMax]])}]
}
verdict macro_band [expr {$highest <= $outer_band}] \
    [format "macros reach %.2f um from the outer edge (at most %.1f)" $highest $outer_band]

# Inside the core, apart from each other, and signal pins on their layer's tracks
set outside {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
verdict macro_inside [expr {[llength $macros] > 0 && [llength $outside] == 0}] \
    [expr {[llength $outside] ? "[llength $outside] macros reach outside the core: [lrange $outside 0 3]" : "[llength $macros] macros inside the core"}]

set overlaps {}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set one [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set other [[lindex $macros $second] getBBox]
        if {[$one xMax] > [$other xMin] && [$other xMax] > [$one xMin] && [$one yMax] > [$other yMin] && [$other yMax] > [$one yMin]} {
            lappend overlaps "[[lindex $macros $first] getName] and [[lindex $macros $second] getName]"
        }
    }
}
verdict macro_overlap [expr {[llength $overlaps] == 0}] \
    [expr {[llength $overlaps] ? "[llength $overlaps] pairs overlap: [lrange $overlaps 0 1]" : "no two macros overlap"}]

# A pin is on the grid when its centre lies on a track of its layer across
# the layer's preferred direction, so the router reaches it without a jog.
proc on_track {layer coordinate across} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL"} {
        return 0
    }
    if {$across eq "y"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    return [expr {[lsearch -exact -integer -sorted $tracks $coordinate] >= 0}]
}
set off_grid {}
set pin_count 0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
            break
        }
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set coordinate [expr {([$box yMin] + [$box yMax]) / 2}]
            set across y
        } else {
            set coordinate [expr {([$box xMin] + [$box xMax]) / 2}]
            set across x
        }
        incr pin_count
        if {![on_track $layer $coordinate $across]} {
            lappend off_grid "[$inst getName]/[$mterm getName] on [$layer getName] at $across [um $coordinate]"
        }
    }
}
verdict macro_grid [expr {$pin_count > 0 && [llength $off_grid] == 0}] \
    [expr {[llength $off_grid] ? "[llength $off_grid] of $pin_count macro pins off their tracks: [lrange $off_grid 0 2]" : "$pin_count macro signal pins on their layers' tracks"}]

# Keep-out: no standard cell within the keep-out of a macro
set intruders {}
set margin [expr {round(($macro_keepout - 0.001) * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend intruders [$inst getName]
        }
    }
}
verdict keepout [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells within $macro_keepout um of a macro: [lrange $intruders 0 4]" : "no cell within $macro_keepout um of a macro"}]

# ---------------------------------------------------------------- Pins

proc edge_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Layers by routing level, from the limits and from the flow's setting
proc level {layer} {
    set found [[ord::get_db_tech] findLayer $layer]
    if {$found eq "NULL"} {
        error "check_floorplan: no layer $layer"
    }
    return [$found getRoutingLevel]
}
set limits_file [open [setting LIMITS]]
set limits [read $limits_file]
close $limits_file
if {![regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> top_layer]
    || ![regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
    error "check_floorplan: no top_layer or top_supply_layer in [setting LIMITS]"
}
set flow_layers [split [setting ROUTING_LAYERS] -]
verdict routing_layers [expr {[level [lindex $flow_layers 1]] <= [level $top_layer]}] \
    "the flow routes [setting ROUTING_LAYERS], the limit is $top_layer"

set misplaced {}
set high {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$net getSigType] in {POWER GROUND}} {
                dict lappend supply_pins $layer $name
            } elseif {[level $layer] > [level $top_layer]} {
                lappend high "$name on $layer"
            }
        }
    }
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set edge [edge_of $bterm]
    if {[matches $name $inner_ports]} {
        set wanted north
    } elseif {[matches $name $outer_ports]} {
        set wanted south
    } else {
        lappend misplaced "$name has no side"
        continue
    }
    if {$edge ne $wanted} {
        lappend misplaced "$name on the $edge edge, not $wanted"
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] pins: [lrange $misplaced 0 4]" : "inner ports north, outer ports south"}]
verdict pin_layers [expr {[llength $high] == 0}] \
    [expr {[llength $high] ? "above $top_layer: [lrange $high 0 4]" : "every signal pin at or below $top_layer"}]
verdict supply_pins [expr {[dict keys $supply_pins] eq [list $top_supply_layer]}] \
    "supply pins on [lsort [dict keys $supply_pins]] (wanted $top_supply_layer)"

# ---------------------------------------------------------------- Scan chains

set sync_first {}
if {[info exists ::env(SCAN_SYNC_FIRST)]} {
    set sync_first $::env(SCAN_SYNC_FIRST)
}

# Repair may put buffers or pairs of inverters into a chain
proc is_repeater {master} {
    return [regexp {^(BUF|HB|INV)} $master]
}

# The scan flops whose scan input a net reaches, through buffers
proc next_on {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found $inst
            } elseif {[is_repeater $master] && $pin eq "A"} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc reaches_port {net port} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[is_repeater [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return 0
}

set scan_flops {}
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
set chained {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        verdict chain_$chain 0 "no scan_in\[$chain\] net"
        continue
    }
    set order {}
    set net [$scan_in getNet]
    set problem ""
    while {1} {
        set next [next_on $net]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            set problem "forks after [llength $order] flops"
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $chained $flop]} {
            set problem "meets [$flop getName] twice"
            break
        }
        dict set chained $flop $chain
        lappend order $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set problem "stops at [$flop getName], whose output is open"
            break
        }
    }
    if {$problem eq "" && ![reaches_port $net "scan_out\[$chain\]"]} {
        set problem "does not end at scan_out\[$chain\]"
    }
    if {$problem eq "" && [llength $order] && [matches [[lindex $order end] getName] $sync_first]} {
        set problem "ends on a synchronizer's first stage, [[lindex $order end] getName]"
    }
    lappend lengths [llength $order]
    verdict chain_$chain [expr {$problem eq "" && [llength $order] > 0}] \
        [expr {$problem eq "" ? "scan_in\[$chain\] to scan_out\[$chain\] through [llength $order] flops" : $problem}]
}
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
verdict chain_cover [expr {$unchained == 0}] "[dict size $chained] of [llength $scan_flops] scan flops on a chain"
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
verdict chain_balance [expr {$spread <= 1}] "chain lengths $lengths"

puts [expr {$failures ? "check_floorplan: $failures FAIL" : "check_floorplan: all PASS[expr {[llength $skipped] ? " but $skipped, not judged" : ""}]"}]
exit [expr {$failures ? 1 : 0}]
