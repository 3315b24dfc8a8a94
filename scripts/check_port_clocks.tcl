# Clock arrival at the port registers of one routed level, at SS, one mode a session

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "port_clocks: $name is not set"
    }
    return $::env($name)
}

set level [setting PORT_LEVEL]
set mode [setting SIGNOFF_MODE]
if {$level ni {score_partition selenge_idx}} {
    error "port_clocks: unknown level '$level'"
}

foreach lib [setting LIB_FILES] {
    read_liberty $lib
}
read_verilog [setting NETLIST]
link_design $level

# Propagated clocks on the extracted wires. The budgets' reference register
# is picked as the SDC is read, so it is read again once the wires are known.
set ::clock_tree_built 1
read_sdc [setting SDC]
read_spef [setting SPEF]
read_sdc [setting SDC]
read_spef [setting SPEF]

set failures 0
proc fail {item text} {
    puts "FAIL port_clocks/$::level/$::mode/$item: $text"
    incr ::failures
}

# ---------------------------------------------------------------- The view's latency

# The view gives the partition's tree as min_clock_tree_path and
# max_clock_tree_path arcs of core_clk, tables over the clock's input slew.
# They hold the mean early and the mean late arrival over its registers, so
# their midpoint is the mean that the port budgets count from. Only the
# rising edge's tables are read, since every register samples on it.
proc liberty_table {text start end timing_type} {
    set at [string first "timing_type : $timing_type;" [string range $text $start $end]]
    if {$at < 0} {
        error "port_clocks: the view has no $timing_type arc on core_clk"
    }
    set tail [string range $text [expr {$start + $at}] $end]
    if {![regexp {cell_rise\((\w+)\)\s*\{([^\}]*)\}} $tail -> template body]} {
        error "port_clocks: the $timing_type arc has no cell_rise table"
    }
    if {![regexp {values\(\s*"([^"]*)"\s*\)} $body -> values]} {
        error "port_clocks: the $timing_type table has no values"
    }
    if {![regexp {index_1\(\s*"([^"]*)"\s*\)} $body -> index]} {
        set pattern "lu_table_template\\($template\\)\\s*\\{\[^\\}\]*index_1\\(\\s*\"(\[^\"\]*)\""
        if {![regexp $pattern $text -> index]} {
            error "port_clocks: no index for template $template"
        }
    }
    set index [split [string map {" " ""} $index] ,]
    set values [split [string map {" " ""} $values] ,]
    if {[llength $index] != [llength $values] || [llength $index] < 2} {
        error "port_clocks: the $timing_type table does not match its index"
    }
    return [list $index $values]
}

proc read_view {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -indices {pin\s*\(\s*"?core_clk"?\s*\)} $text span]} {
        error "port_clocks: $path has no pin core_clk"
    }
    set start [lindex $span 1]
    set next [string first "pin(" $text $start]
    set end [expr {$next < 0 ? [string length $text] : $next}]
    dict set ::view_tables early [liberty_table $text $start $end min_clock_tree_path]
    dict set ::view_tables late [liberty_table $text $start $end max_clock_tree_path]
}

# Linear in the slew between the table's points, and beyond its ends along
# the last two
proc table_value {table slew} {
    lassign $table index values
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last} {incr i} {
        if {$slew <= [lindex $index $i+1]} break
    }
    set x0 [lindex $index $i]
    set x1 [lindex $index $i+1]
    set y0 [lindex $values $i]
    set y1 [lindex $values $i+1]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Early arrival with the min arc, late with the max arc, then midway, as the
# port budgets count it
proc view_latency {early_slew late_slew} {
    set early [table_value [dict get $::view_tables early] $early_slew]
    set late [table_value [dict get $::view_tables late] $late_slew]
    return [expr {($early + $late) / 2}]
}

read_view [setting VIEW_LIB]

# ---------------------------------------------------------------- Arrivals

proc pin_value {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "port_clocks: no $property at [get_full_name $pin]"
    }
    return $value
}

# Midway between the early and late arrival of the rising clock edge
proc arrival {pin} {
    return [expr {([pin_value $pin arrival_min_rise] + [pin_value $pin arrival_max_rise]) / 2}]
}

# A partition's clock pin at the top, with its view's latency added
proc partition_arrival {pin} {
    set latency [view_latency [pin_value $pin slew_min_rise] [pin_value $pin slew_max_rise]]
    return [expr {[arrival $pin] + $latency}]
}

# Rising-edge flops of one clock by instance name; the key macros, clock
# gates and the partitions are no sinks of the tree, as for the port budgets
proc registers {clock} {
    set found {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell ref_name] eq "score_partition"} continue
        dict set found [get_full_name $cell] $pin
    }
    return $found
}

set clock_registers {}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    dict set clock_registers $name [registers $name]
    set times [lmap pin [dict values [dict get $clock_registers $name]] {arrival $pin}]
    if {![llength $times]} {
        error "port_clocks: $name reaches no register"
    }
    dict set level_mean $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# ---------------------------------------------------------------- Port sinks

# Sinks of a group: {clock {name arrival}}. A data pin that is not on one of
# the flops above (a clock gate's enable, a macro or a port) is counted apart.
set sinks {}
set others {}
set partitions {}

proc add_sink {group pin} {
    if {[get_property $pin is_port]} {
        dict lappend ::others $group "[get_full_name $pin] (port)"
        return ""
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$name in $::partitions} {
        dict set ::sinks $group core_clk $name [partition_arrival [get_pins $name/core_clk]]
        return $name
    }
    dict for {clock flops} $::clock_registers {
        if {[dict exists $flops $name]} {
            dict set ::sinks $group $clock $name [arrival [dict get $flops $name]]
            return $name
        }
    }
    dict lappend ::others $group "$name ([get_property $cell ref_name])"
    return ""
}

# Registers that capture from pins, or launch to them, with no register between
proc capture_from {group pins} {
    set names {}
    foreach pin [get_fanout -from $pins -endpoints_only -flat] {
        lappend names [add_sink $group $pin]
    }
    return [lsort -unique [lsearch -all -inline -not $names ""]]
}

proc launch_to {group pins} {
    set names {}
    foreach pin [get_fanin -to $pins -startpoints_only -flat] {
        lappend names [add_sink $group $pin]
    }
    return [lsort -unique [lsearch -all -inline -not $names ""]]
}

if {$level eq "score_partition"} {
    if {$mode eq "func"} {
        capture_from query [get_ports {query_* core_rst_n}]
        capture_from refill [get_ports refill_*]
        launch_to score [get_ports score_*]
    } else {
        capture_from scan [get_ports scan_in*]
        launch_to scan [get_ports scan_out*]
    }
} else {
    set partitions [lsort [lmap cell [get_cells -filter "ref_name == score_partition" *] {get_full_name $cell}]]
    if {[llength $partitions] != 8} {
        fail partitions "[llength $partitions] partition instances, 8 expected"
    }

    # Top registers at the far end of each partition's wires: {group {partition names}}
    set pairs {}
    if {$mode eq "func"} {
        foreach partition $partitions {
            foreach {group direction patterns} {
                query in {query_* core_rst_n}
                refill in {refill_*}
                score out {score_*}
            } {
                set pins [get_pins [lmap pattern $patterns {string cat $partition/ $pattern}]]
                dict set sinks $group core_clk $partition [partition_arrival [get_pins $partition/core_clk]]
                if {$direction eq "in"} {
                    dict set pairs $group $partition [launch_to $group $pins]
                } else {
                    dict set pairs $group $partition [capture_from $group $pins]
                }
            }
        }
        capture_from west [get_ports -filter "direction == input" west_*]
        launch_to west [get_ports -filter "direction == output" west_*]
        launch_to east [get_ports east_*]
        capture_from ahb [get_ports -filter "direction == input" ahb_*]
        launch_to ahb [get_ports -filter "direction == output" ahb_*]
    } else {
        capture_from scan [get_ports scan_in*]
        launch_to scan [get_ports scan_out*]
    }
}

if {![dict size $sinks]} {
    fail groups "no port reaches a register"
}

# ---------------------------------------------------------------- Figures

proc stats {times} {
    set count [llength $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [list $count $mean $low $high [expr {$high - $low}]]
}

puts [format "%-8s %-10s %-10s %5s %8s %8s %8s %8s %10s" group clock sinks count mean min max spread "level mean"]
dict for {group clocks} $sinks {
    dict for {clock clocked} $clocks {
        set kinds {}
        dict for {name time} $clocked {
            dict lappend kinds [expr {$name in $partitions ? "partitions" : "registers"}] $time
        }
        dict for {kind times} $kinds {
            lassign [stats $times] count mean low high spread
            puts [format "%-8s %-10s %-10s %5d %8.1f %8.1f %8.1f %8.1f %10.1f" $group $clock $kind $count $mean \
                $low $high $spread [dict get $level_mean $clock]]
        }
    }
}
dict for {group names} $others {
    set names [lsort -unique $names]
    puts "$group: [llength $names] sinks off the flops left out, such as [lrange $names 0 2]"
}

# ---------------------------------------------------------------- Bounds

# The top's budget for a boundary wire counts 30 ps of skew between the top's
# register and the partition's, 3% of a 1.0 ns core period. Of it, a
# partition's port registers may stray 10 ps from the view's latency, which
# leaves 20 ps between a top register and the partition's pin plus that
# latency. Every other port register is held to the top's tree target of
# 40 ps, 4% of the period, against the mean that its budget counts from and
# against every other port register of its clock. At another core period
# PORT_PERIOD_SCALE (the period over 1.0 ns) scales the two skews; the view's
# error stays.
set period_scale 1.0
if {[info exists ::env(PORT_PERIOD_SCALE)] && $::env(PORT_PERIOD_SCALE) ne ""} {
    set period_scale $::env(PORT_PERIOD_SCALE)
}
set boundary_skew [expr {30.0 * $period_scale}]
set view_error 10.0
set pair_skew [expr {$boundary_skew - $view_error}]
set tree_skew [expr {40.0 * $period_scale}]

proc judge {item value bound text} {
    set text [format "%s (bound %.0f ps)" $text $bound]
    if {abs($value) <= $bound} {
        puts "PASS port_clocks/$::level/$::mode/$item: $text"
    } else {
        fail $item $text
    }
}

# The sink furthest from a time: {offset name}
proc furthest {clocked reference} {
    set worst {0.0 ""}
    dict for {name time} $clocked {
        if {abs($time - $reference) >= abs([lindex $worst 0])} {
            set worst [list [expr {$time - $reference}] $name]
        }
    }
    return $worst
}

if {$level eq "score_partition"} {
    set view [view_latency 0 0]
    puts [format "view latency %.1f ps at an ideal edge (min arc %.1f, max arc %.1f), register mean %.1f ps" \
        $view [table_value [dict get $::view_tables early] 0] [table_value [dict get $::view_tables late] 0] \
        [dict get $level_mean core_clk]]
    dict for {group clocks} $sinks {
        set clocked [dict get $clocks core_clk]
        lassign [stats [dict values $clocked]] count mean
        lassign [furthest $clocked $view] offset name
        judge $group $offset $view_error [format "%d registers, mean %.1f ps, view %.1f ps, furthest %+.1f ps at %s" \
            $count $mean $view $offset $name]
    }
} else {
    dict for {group by_partition} $pairs {
        set worst {0.0 "" ""}
        dict for {partition names} $by_partition {
            if {![llength $names]} {
                fail boundary_$group "no top register at the $group pins of $partition"
                continue
            }
            set reference [dict get $sinks $group core_clk $partition]
            set clocked [dict filter [dict get $sinks $group core_clk] script {name time} {expr {$name in $names}}]
            lassign [furthest $clocked $reference] offset name
            if {abs($offset) >= abs([lindex $worst 0])} {
                set worst [list $offset $partition $name]
            }
        }
        lassign $worst offset partition name
        judge boundary_$group $offset $pair_skew [format "worst top register against a partition's pin plus latency %+.1f ps (%s against %s)" \
            $offset $name $partition]
    }

    dict for {group clocks} $sinks {
        dict for {clock clocked} $clocks {
            set mean [dict get $level_mean $clock]
            lassign [furthest $clocked $mean] offset name
            judge mean_$group/$clock $offset $tree_skew [format "%d sinks against the level mean of %.1f ps, furthest %+.1f ps at %s" \
                [dict size $clocked] $mean $offset $name]
        }
    }

    set by_clock {}
    dict for {group clocks} $sinks {
        dict for {clock clocked} $clocks {
            dict for {name time} $clocked {
                dict set by_clock $clock $name $time
            }
        }
    }
    dict for {clock clocked} $by_clock {
        lassign [stats [dict values $clocked]] count mean low high spread
        judge spread/$clock $spread $tree_skew [format "%d port sinks from %.1f to %.1f ps, spread %.1f ps" $count $low $high $spread]
    }
}

exit [expr {$failures ? 1 : 0}]
