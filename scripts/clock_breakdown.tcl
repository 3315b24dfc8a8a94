# Latency of core_clk at the top by part of the floorplan, one corner and one mode a session

source [file join [file dirname [info script]] .. flow common.tcl]

set stage [setting BREAKDOWN_STAGE]
set corner [setting BREAKDOWN_CORNER]
set mode [setting SIGNOFF_MODE]

foreach lib [setting LIB_FILES] {
    read_liberty $lib
}
read_db [stage_file $stage.odb]

# Wires: the stage's extraction where there is one, else the placement
# estimate with clock wires at M5, as the tree was built
set spef [stage_file $stage.spef]
if {[file exists $spef]} {
    set wires [list read_spef $spef]
    set wire_source "extracted ($stage.spef)"
} else {
    source [file join [setting PLATFORM_DIR] setRC.tcl]
    set_wire_rc -clock -layer M5
    set wires {estimate_parasitics -placement}
    set wire_source "estimated from placement"
}
set ::clock_tree_built 1
read_sdc [setting SDC]
{*}$wires
read_sdc [setting SDC]
{*}$wires

set block [ord::get_db_block]
set report [open [setting BREAKDOWN_REPORT] w]

# ---------------------------------------------------------------- Floorplan

# The array spans the partitions; the west and east regions lie beside it,
# and the spine between the rows' inner edges
set partitions {}
set array_x0 1e9
set array_x1 -1e9
set south_top -1e9
set north_bottom 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "score_partition"} {
        continue
    }
    lappend partitions $inst
    set box [$inst getBBox]
    set array_x0 [expr {min($array_x0, [microns [$box xMin]])}]
    set array_x1 [expr {max($array_x1, [microns [$box xMax]])}]
    if {[$inst getOrient] eq "MX"} {
        set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
    } else {
        set south_top [expr {max($south_top, [microns [$box yMax]])}]
    }
}
if {[llength $partitions] != 8} {
    error "clock_breakdown: [llength $partitions] partitions, 8 expected"
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

proc center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_xy {} {
    set box [[[ord::get_db_block] findBTerm core_clk] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc region {x y} {
    if {$x < $::array_x0} {
        return west
    } elseif {$x > $::array_x1} {
        return east
    } elseif {$y > $::south_top && $y < $::north_bottom} {
        return spine
    }
    return channels
}

# ---------------------------------------------------------------- Timing

proc pin_value {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "clock_breakdown: no $property at [get_full_name $pin]"
    }
    return $value
}

proc late {pin} {
    return [pin_value $pin arrival_max_rise]
}

proc early {pin} {
    return [pin_value $pin arrival_min_rise]
}

proc iterm_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "clock_breakdown: the timer has no pin $name"
    }
    return $pin
}

# The view's own tree: min and max_clock_tree_path of core_clk, tables over
# the slew at the pin; the rising edge's tables only
proc view_table {text timing_type} {
    if {![regexp -indices {pin\s*\(\s*"?core_clk"?\s*\)} $text span]} {
        error "clock_breakdown: the view has no pin core_clk"
    }
    set start [lindex $span 1]
    set next [string first "pin(" $text $start]
    set section [string range $text $start [expr {$next < 0 ? "end" : $next}]]
    set at [string first "timing_type : $timing_type;" $section]
    if {$at < 0} {
        error "clock_breakdown: the view has no $timing_type arc on core_clk"
    }
    set arc [string range $section $at end]
    if {![regexp {cell_rise\((\w+)\)\s*\{([^\}]*)\}} $arc -> template body]} {
        error "clock_breakdown: the $timing_type arc has no cell_rise table"
    }
    if {![regexp {values\(\s*"([^"]*)"\s*\)} $body -> values]} {
        error "clock_breakdown: the $timing_type table has no values"
    }
    if {![regexp {index_1\(\s*"([^"]*)"\s*\)} $body -> index]} {
        set pattern "lu_table_template\\($template\\)\\s*\\{\[^\\}\]*index_1\\(\\s*\"(\[^\"\]*)\""
        if {![regexp $pattern $text -> index]} {
            error "clock_breakdown: no index for template $template"
        }
    }
    set index [split [string map {" " ""} $index] ,]
    set values [split [string map {" " ""} $values] ,]
    if {[llength $index] != [llength $values] || [llength $index] < 2} {
        error "clock_breakdown: the $timing_type table does not match its index"
    }
    return [list $index $values]
}

proc table_value {table slew} {
    lassign $table index values
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last} {incr i} {
        if {$slew <= [lindex $index $i+1]} break
    }
    lassign [lrange $index $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set file [open [setting VIEW_LIB]]
set view_text [read $file]
close $file
set view_early [view_table $view_text min_clock_tree_path]
set view_late [view_table $view_text max_clock_tree_path]

# ---------------------------------------------------------------- Tree

# Cells of the tree from the clock port down to the driver of a net, each as
# {instance input output}; a clock gate is entered at CLK
set chains {}
proc chain_to {net} {
    set name [$net getName]
    if {[dict exists $::chains $name]} {
        return [dict get $::chains $name]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        if {[llength [$net getBTerms]] == 0} {
            error "clock_breakdown: clock net $name has no driver"
        }
        set chain {}
    } else {
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "clock_breakdown: [$inst getName] drives clock net $name from no known input"
        }
        set chain [concat [chain_to [$input getNet]] [list [list $inst $input $driver]]]
    }
    dict set ::chains $name $chain
    return $chain
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# ---------------------------------------------------------------- Sinks

set registers {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock core_clk] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell ref_name] eq "score_partition"} {
        continue
    }
    lappend registers $pin
}
if {![llength $registers]} {
    error "clock_breakdown: core_clk reaches no register"
}

proc stats {values} {
    set count [llength $values]
    if {!$count} {
        return [list 0 0 0 0]
    }
    return [list $count [expr {[tcl::mathop::+ {*}$values] / $count}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

puts $report [format "clock_breakdown: selenge_idx %s, %s corner, %s mode, wires %s" $stage $corner $mode $wire_source]
puts $report [format "array x %.1f to %.1f um, spine y %.1f to %.1f um; times are late arrivals of the rising edge in ps" \
    $array_x0 $array_x1 $south_top $north_bottom]
puts $report ""

# ---------------------------------------------------------------- Partitions

# Each partition's way: the port to the first cell in the array, on to the
# cell that drives the partition's pin, that cell to the pin, and the
# partition's own tree from its view. The way is the Manhattan length from
# the port through the centres of the tree's cells.
puts $report [format "%-14s %7s %7s %7s %7s %7s %7s %6s %7s" partition "pin x" entry driver pin view registers cells "way um"]
set partition_rows {}
foreach inst $partitions {
    set iterm [$inst findITerm core_clk]
    set chain [chain_to [$iterm getNet]]
    set entry ""
    foreach link $chain {
        lassign $link cell input
        if {[lindex [center $cell] 0] >= $array_x0} {
            set entry [late [iterm_pin $input]]
            break
        }
    }
    lassign [lindex $chain end] driver_cell driver_input
    set driver [late [iterm_pin $driver_input]]
    if {$entry eq ""} {
        set entry $driver
    }
    set pin [get_pins [$inst getName]/core_clk]
    set arrival [late $pin]
    set view [table_value $view_late [pin_value $pin slew_max_rise]]
    set view_min [table_value $view_early [pin_value $pin slew_min_rise]]
    set way 0
    lassign [port_xy] last_x last_y
    foreach link $chain {
        lassign [center [lindex $link 0]] x y
        set way [expr {$way + abs($x - $last_x) + abs($y - $last_y)}]
        lassign [list $x $y] last_x last_y
    }
    set pin_x [lindex [$iterm getAvgXY] 1]
    puts $report [format "%-14s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6d %7.0f" [$inst getName] [microns $pin_x] $entry $driver \
        $arrival $view [expr {$arrival + $view}] [llength $chain] $way]
    dict set partition_rows [$inst getName] [list $entry $driver $arrival $view [expr {$arrival + $view}] \
        [expr {[early $pin] + $view_min}]]
}
puts $report ""

# ---------------------------------------------------------------- Top registers

set by_region {}
set tap_registers {}
set gates {}
set gate_registers {}
foreach pin $registers {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    lassign [center $inst] x y
    set where [region $x $y]
    set chain [chain_to [$iterm getNet]]
    set before [llength $chain]
    set gated 0
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
        set cell [lindex $chain $i 0]
        if {[is_gate $cell]} {
            set gated 1
            set before $i
            set gate [$cell getName]
            if {![dict exists $gates $gate]} {
                dict set gates $gate [list [late [iterm_pin [lindex $chain $i 1]]] [center $cell] $i]
            }
            dict lappend gate_registers $gate [list [late $pin] $x $y [expr {[llength $chain] - $i - 1}]]
            break
        }
    }
    set row [list [late $pin] [early $pin] $gated $before [expr {[llength $chain] - $before - 1}]]
    dict lappend by_region $where $row
    dict lappend by_region all $row
    foreach link $chain {
        if {[string match clock_tap_* [[lindex $link 0] getName]]} {
            dict lappend tap_registers [[lindex $link 0] getName] [late $pin]
        }
    }
}

puts $report [format "%-10s %6s %7s %7s %7s %7s %6s %8s %8s" "registers" count mean min max "early" gated "cells to" "after"]
foreach where {west spine channels east all} {
    if {![dict exists $by_region $where]} {
        continue
    }
    set rows [dict get $by_region $where]
    lassign [stats [lmap row $rows {lindex $row 0}]] count mean low high
    lassign [stats [lmap row $rows {lindex $row 1}]] - early_mean
    set gated [llength [lsearch -all -index 2 $rows 1]]
    lassign [stats [lmap row $rows {lindex $row 3}]] - before
    set after_rows [lsearch -all -inline -index 2 $rows 1]
    lassign [stats [lmap row $after_rows {lindex $row 4}]] - after
    puts $report [format "%-10s %6d %7.1f %7.1f %7.1f %7.1f %6d %8.1f %8.1f" $where $count $mean $low $high $early_mean $gated $before $after]
}
puts $report "(cells to: tree cells from the port to the register or its clock gate; after: from the gate to a gated register)"
puts $report ""

# Taps on the spine, where the flow placed them: when each is clocked and
# what the tree below it takes to the top's registers
if {[dict size $tap_registers]} {
    puts $report [format "%-22s %6s %6s %5s %7s %7s %7s %7s" tap x y regs clocked mean min max]
    foreach tap [lsort [dict keys $tap_registers]] {
        set inst [$block findInst $tap]
        lassign [stats [dict get $tap_registers $tap]] count mean low high
        puts $report [format "%-22s %6.1f %6.1f %5d %7.1f %7.1f %7.1f %7.1f" $tap {*}[center $inst] $count \
            [late [iterm_pin [$inst findITerm A]]] $mean $low $high]
    }
    puts $report ""
}

# Clock gates, earliest first: where each stands, how far its registers
# spread, when it is clocked and what its own branch takes
puts $report [format "%-62s %6s %6s %5s %7s %7s %6s %7s %7s %5s" "clock gate" x y regs "span x" "span y" "cells" gate registers after]
set gate_rows {}
dict for {gate info} $gates {
    lassign $info arrival position before
    set rows [dict get $gate_registers $gate]
    lassign [stats [lmap row $rows {lindex $row 0}]] count mean
    lassign [stats [lmap row $rows {lindex $row 1}]] - - x0 x1
    lassign [stats [lmap row $rows {lindex $row 2}]] - - y0 y1
    lassign [stats [lmap row $rows {lindex $row 3}]] - after
    lappend gate_rows [list $gate {*}$position $count [expr {$x1 - $x0}] [expr {$y1 - $y0}] $before $arrival $mean $after]
}
foreach row [lsort -real -index 7 $gate_rows] {
    puts $report [format "%-62s %6.1f %6.1f %5d %7.1f %7.1f %6d %7.1f %7.1f %5.1f" {*}$row]
}
lassign [stats [lmap row $gate_rows {lindex $row 7}]] count gate_mean gate_low gate_high
puts $report [format "clock gates of core_clk: %d, clocked at %.1f ps on average (%.1f to %.1f)" $count $gate_mean $gate_low $gate_high]
puts $report ""

# ---------------------------------------------------------------- Breakdown

proc column {index} {
    return [lmap row [dict values $::partition_rows] {lindex $row $index}]
}
proc line {label values} {
    lassign [stats $values] count mean low high
    puts $::report [format "%-40s %7.1f %7.1f %7.1f" $label $mean $low $high]
}

puts $report [format "%-40s %7s %7s %7s" "breakdown of core_clk" mean min max]
set entry [column 0]
set driver [column 1]
set arrival [column 2]
set view [column 3]
line "west pin to the array" $entry
line "along the array to the pin's driver" [lmap a $driver b $entry {expr {$a - $b}}]
line "driver to the partition's pin" [lmap a $arrival b $driver {expr {$a - $b}}]
line "partition's pin" $arrival
line "inside the partition (view)" $view
line "partition registers (pin and view)" [column 4]
foreach where {west spine channels east all} {
    if {[dict exists $by_region $where]} {
        line "top registers, $where" [lmap row [dict get $by_region $where] {lindex $row 0}]
    }
}

# Skew over the top's registers and the partitions' registers as their
# views give them, late arrivals against early ones
set lates [concat [lmap row [dict get $by_region all] {lindex $row 0}] [column 4]]
set earlies [concat [lmap row [dict get $by_region all] {lindex $row 1}] [column 5]]
puts $report [format "skew over all registers, late against early: %.1f ps (top registers alone %.1f ps)" \
    [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$earlies]}] \
    [expr {[tcl::mathfunc::max {*}[lmap row [dict get $by_region all] {lindex $row 0}]] \
         - [tcl::mathfunc::min {*}[lmap row [dict get $by_region all] {lindex $row 1}]]}]]
close $report
