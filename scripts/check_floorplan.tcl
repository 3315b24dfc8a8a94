# Holds a placed level and the flow's settings to the floorplan and scan targets.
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
set level [$block getName]
if {$level ni {score_partition selenge_idx}} {
    error "check_floorplan: no targets for a design named $level"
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
set chain_count 2
if {$level eq "score_partition"} {
    set pin_sides {
        north {query_* core_clk core_rst_n scan_en}
        south {refill_* score_* scan_in* scan_out*}
    }
}

# selenge_idx: the west port with the core's clock, reset and scan pins on
# the west edge, the east port east, the register port north. A pattern is
# shifted in as many cycles as the longest chain, and the partitions' chains
# set that length. The top's core flops do not divide into chains of exactly
# that length, so its own chains may be at most 0.5% longer.
if {$level eq "selenge_idx"} {
    set pin_sides {
        west {west_* core_clk core_rst_n scan_*}
        east {east_*}
        north {ahb_* fabric_clk}
    }
    set chain_length_margin 0.005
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

# The partition's outline and macros. At the top, the outline, the channels
# and the pin sides are also held by the targets check of the routed layout.
if {$level eq "score_partition"} {
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    verdict utilization [expr {$utilization >= $utilization_least && $utilization <= $utilization_most}] \
        [format "%.1f%% of the core (target %.0f to %.0f%%)" $utilization $utilization_least $utilization_most]

    set ratio [expr {$die_height / $die_width}]
    verdict outline [expr {abs($ratio - $aspect) <= $aspect_tolerance}] \
        [format "%.3f x %.3f um, height over width %.3f (target %.2f)" $die_width $die_height $ratio $aspect]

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
}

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
    set wanted ""
    dict for {side patterns} $pin_sides {
        if {$wanted eq "" && [matches $name $patterns]} {
            set wanted $side
        }
    }
    if {$wanted eq ""} {
        lappend misplaced "$name has no side"
        continue
    }
    set edge [edge_of $bterm]
    if {$edge ne $wanted} {
        lappend misplaced "$name on the $edge edge, not $wanted"
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] pins: [lrange $misplaced 0 4]" \
        : [join [lmap {side patterns} $pin_sides {format "%s %s" [join $patterns ", "] $side}] "; "]}]
verdict pin_layers [expr {[llength $high] == 0}] \
    [expr {[llength $high] ? "above $top_layer: [lrange $high 0 4]" : "every signal pin at or below $top_layer"}]
verdict supply_pins [expr {[dict keys $supply_pins] eq [list $top_supply_layer]}] \
    "supply pins on [lsort [dict keys $supply_pins]] (wanted $top_supply_layer)"

# ---------------------------------------------------------------- Scan chains

set sync_first {}
if {[info exists ::env(SCAN_SYNC_FIRST)]} {
    set sync_first $::env(SCAN_SYNC_FIRST)
}

# A hardened block's chains at the top, from the trace of its routed layout
set block_chains {}
if {$level eq "selenge_idx"} {
    set file [open [setting BLOCK_CHAINS]]
    foreach line [split [read $file] \n] {
        if {[regexp {^chain (\d+) length (\d+) inversions \d+$} $line -> index length]} {
            dict set block_chains $index $length
        } elseif {[string trim $line] ne ""} {
            error "check_floorplan: unparsed line in [setting BLOCK_CHAINS]: $line"
        }
    }
    close $file
    if {[dict size $block_chains] == 0} {
        error "check_floorplan: no chain in [setting BLOCK_CHAINS]"
    }
}

# Repair may put buffers or pairs of inverters into a chain, the platform's
# clock inverters (CKINVDC) among them
proc is_repeater {master} {
    return [regexp {^(BUF|HB|INV|CKINVDC)} $master]
}

# The chain's next stages behind a net, through buffers: scan flops' scan
# inputs and hardened blocks' scan_in pins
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
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend found [list block $inst $index]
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

# Spare flops (spare_*) stand off the chains until an ECO takes one
set scan_flops {}
set spare_flops 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            lappend scan_flops $inst
        }
    }
}

# At the top, every chain of the partitions and every chain that the flow
# stitches has its own pair of ports
set own_chains {}
if {$level eq "selenge_idx"} {
    set own_chains [dict create {*}[setting SCAN_CHAINS]]
    set block_pins 0
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            if {[regexp {^scan_in\[\d+\]$} [[$iterm getMTerm] getName]]} {
                incr block_pins
            }
        }
    }
    set chain_count 0
    while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
        incr chain_count
    }
    set wanted [expr {$block_pins + [dict size $own_chains]}]
    verdict chain_count [expr {$chain_count == $wanted}] \
        "$chain_count scan_in ports for $block_pins chains through the partitions and [dict size $own_chains] of the top's own"
}

set chained {}
set covered 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        verdict chain_$chain 0 "no scan_in\[$chain\] net"
        dict set lengths $chain 0
        continue
    }
    set length 0
    set last ""
    set net [$scan_in getNet]
    set problem ""
    while {1} {
        set next [next_on $net]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            set problem "forks after $length flops"
            break
        }
        lassign [lindex $next 0] kind inst index
        set stage [expr {$kind eq "flop" ? [$inst getName] : "[$inst getName]/scan_in\[$index\]"}]
        if {[dict exists $chained $stage]} {
            set problem "meets $stage twice"
            break
        }
        dict set chained $stage $chain
        set last [lindex $next 0]
        if {$kind eq "flop"} {
            incr covered
            incr length
            set net [[$inst findITerm QN] getNet]
        } elseif {[dict exists $block_chains $index]} {
            incr length [dict get $block_chains $index]
            set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        } else {
            set problem "enters [$inst getName]/scan_in\[$index\], which no block chain starts"
            break
        }
        if {$net eq "NULL"} {
            set problem "stops at [$inst getName], whose output is open"
            break
        }
    }
    if {$problem eq "" && ![reaches_port $net "scan_out\[$chain\]"]} {
        set problem "does not end at scan_out\[$chain\]"
    }
    if {$problem eq "" && [lindex $last 0] eq "flop" && [matches [[lindex $last 1] getName] $sync_first]} {
        set problem "ends on a synchronizer's first stage, [[lindex $last 1] getName]"
    }
    dict set lengths $chain $length
    verdict chain_$chain [expr {$problem eq "" && $length > 0}] \
        [expr {$problem eq "" ? "scan_in\[$chain\] to scan_out\[$chain\] through $length flops" : $problem}]
}
verdict chain_cover [expr {$covered == [llength $scan_flops]}] \
    "$covered of [llength $scan_flops] scan flops on a chain, $spare_flops spare flops off them"

# Chains of one clock differ by one flop at most: the partition's two, and
# at the top the chains that the flow stitches from one clock's flops
proc spread {values} {
    return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] : 0}]
}
if {$level eq "score_partition"} {
    set values [dict values $lengths]
    verdict chain_balance [expr {[spread $values] <= 1}] "chain lengths $values"
} else {
    set by_clock {}
    dict for {chain clock} $own_chains {
        dict lappend by_clock $clock $chain
    }
    set uneven {}
    set balance {}
    dict for {clock chains} $by_clock {
        set chains [lsort -integer $chains]
        set values [lmap chain $chains {expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}}]
        if {[spread $values] > 1} {
            lappend uneven $clock
        }
        lappend balance "$clock chains [join $chains {, }] of [join $values {, }] flops"
    }
    verdict chain_balance [expr {[llength $uneven] == 0}] [join $balance "; "]

    set longest_block [tcl::mathfunc::max {*}[dict values $block_chains]]
    set bound [expr {int(floor($longest_block * (1.0 + $chain_length_margin)))}]
    set long {}
    dict for {chain length} $lengths {
        if {$length > $bound} {
            lappend long "chain $chain of $length"
        }
    }
    set longest [tcl::mathfunc::max {*}[dict values $lengths]]
    verdict chain_length [expr {[llength $long] == 0}] \
        [expr {[llength $long] ? "longer than $bound flops: [join $long {, }]" \
            : "longest chain $longest flops, at most $bound (the partitions' longest, $longest_block, and [expr {100 * $chain_length_margin}]%)"}]
}

puts [expr {$failures ? "check_floorplan: $failures FAIL" : "check_floorplan: all PASS[expr {[llength $skipped] ? " but $skipped, not judged" : ""}]"}]
exit [expr {$failures ? 1 : 0}]
