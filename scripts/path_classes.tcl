# Setup endpoints of a placed or clock-tree stage by path class, at SS in one mode

source [file join [file dirname [info script]] .. flow common.tcl]

proc fail {message} {
    puts "FAIL path_classes: $message"
    exit 1
}

# ---------------------------------------------------------------- Inputs

foreach name {DESIGN STAGE_DIR PLATFORM_DIR SDC LIB_FILES DONT_USE ROUTING_LAYERS SIGNOFF_MODE CLASS_STAGE CLASS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set design $::env(DESIGN)
set stage $::env(CLASS_STAGE)
set mode $::env(SIGNOFF_MODE)
if {$design ni {score_partition selenge_idx}} {
    fail "no path classes are defined for $design"
}
if {$stage ni {6_place 7_cts}} {
    fail "CLASS_STAGE must be 6_place or 7_cts, not $stage"
}
if {$mode ni {func shift}} {
    fail "SIGNOFF_MODE must be func or shift, not $mode"
}

# SS alone: the key macro's one typical view stands in the list, and at the
# top the partition's SS view
set inputs [list [stage_file $stage.odb] $::env(SDC)]
set views {}
foreach lib $::env(LIB_FILES) {
    set name [file tail $lib]
    if {![regexp {_SS_nldm_|^fakeram_256x64\.lib$|^score_partition_ss\.lib$} $name]} {
        fail "$lib is not a library of the SS corner"
    }
    if {$name eq "score_partition_ss.lib"} {
        lappend views $lib
    }
    lappend inputs $lib
}
if {$design eq "selenge_idx" && [llength $views] != 1} {
    fail "LIB_FILES must hold the partition's view score_partition_ss.lib once, not [llength $views] times"
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}

# ---------------------------------------------------------------- Session

# The placed stage times on ideal clocks. Behind the tree, clock wires are
# priced at M5 as the tree stage priced them, and the SDC is read again once
# the wires are known, so that port budgets count from the mean clock arrival.
if {[catch {
    open_stage $stage
    if {$stage eq "7_cts"} {
        set_wire_rc -clock -layer M5
        time_on_wires {estimate_parasitics -placement}
    } else {
        estimate_parasitics -placement
    }
} message]} {
    fail "$stage of $design could not be opened and timed: $message"
}
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    fail "[stage_file $stage.odb] holds [$block getName], not $design"
}

# ---------------------------------------------------------------- Classes

# A class is a name and a list of rules. A rule is a list of start patterns,
# end patterns and path groups, each empty for any. A pattern with a slash
# matches instance pins and one without matches ports. The start is the pin
# that launches the data: a register's output, a macro's or a partition's
# output pin, or an input port. Classes are tried in order, and an endpoint
# takes the first whose rule its worst path meets; the rest are "other".
#
# The scan flops keep their setup checks on D and on SI in both modes, since
# the case value of scan_en does not disable either, so the chains are timed
# at the functional period too and form a class of their own in every mode.
# Copies of the top's clock gates made by the tree stage are named
# u_<unit>_u_<gate>..., hence the [._] after a unit's name.
set scan_rules {
    {{scan_in* u_partition_*/scan_out*} {} {}}
    {{} {*/SI scan_out* u_partition_*/scan_in*} {}}
}

if {$mode eq "shift"} {
    set classes [list {scan shift} $scan_rules]
} elseif {$design eq "score_partition"} {
    set classes [list \
        {scan shift} $scan_rules \
        {key macro read} {{{u_key_store.u_key_ram_*.u_macro/*} {u_key_store.g_key_group*/*} {}}} \
        {input ports} {{{query_* refill_* core_rst_n} {} {}}} \
        {score outputs} {{{} {score_*} {}}} \
        {dot product} {{{} {u_dot_product.*/*} {}}} \
        {score unit} {{{} {u_score_unit.*/*} {}}} \
        {partition control} {{{} {u_partition_control.*/* u_query_gate.*/*} {}}}]
} else {
    set classes [list \
        {scan shift} $scan_rules \
        {register sync} {{{} {} {{path delay}}} {{} {u_register_sync[._]*/* u_reset_sync[._]*/*} {}}} \
        {query broadcast} {{{u_query_broadcast[._]*/*} {u_partition_*/query_*} {}}} \
        {refill} {{{u_refill_router[._]*/*} {u_partition_*/refill_*} {}}} \
        {score collection} {{{u_partition_*/score_*} {u_score_collect[._]*/*} {}}} \
        {batch sorter} {{{} {u_batch_sorter[._]*/*} {}}} \
        {merger update} {{{} {u_topk_merger[._]*/*} {}}} \
        {west port} {{{west_*} {} {}} {{} {west_*} {}}} \
        {east port} {{{} {east_* u_east_port[._]*/*} {}}} \
        {AHB-Lite port} {{{ahb_* u_ahb_regs[._]*/*} {} {}} {{} {ahb_* u_ahb_regs[._]*/*} {}}}]
}

# CLASS_EXTRA puts a class in front of the others: its name, start patterns
# and end patterns as a Tcl list
if {[info exists ::env(CLASS_EXTRA)] && $::env(CLASS_EXTRA) ne ""} {
    if {[catch {llength $::env(CLASS_EXTRA)} size] || $size != 3} {
        fail "CLASS_EXTRA must be a list of a name, start patterns and end patterns"
    }
    lassign $::env(CLASS_EXTRA) name starts ends
    if {$name in [concat [dict keys $classes] other]} {
        fail "CLASS_EXTRA names the class $name, which exists"
    }
    set classes [concat [list $name [list [list $starts $ends {}]]] $classes]
}

proc matches {patterns name} {
    if {![llength $patterns]} {
        return 1
    }
    set port [expr {[string first / $name] < 0}]
    foreach pattern $patterns {
        if {([string first / $pattern] < 0) == $port && [string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc class_of {start end group} {
    foreach {name rules} $::classes {
        foreach rule $rules {
            lassign $rule starts ends groups
            if {[matches $starts $start] && [matches $ends $end] && (![llength $groups] || $group in $groups)} {
                return $name
            }
        }
    }
    return other
}

# ---------------------------------------------------------------- Endpoints

# The worst path of every endpoint. A crossing's endpoint can be in two path
# groups (its max_delay and its own clock), and counts once, at its worst.
set found [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
if {![llength $found]} {
    fail "no constrained path in $design at $stage in the $mode mode"
}
set worst {}
foreach end $found {
    set name [get_full_name [get_property $end endpoint]]
    if {![dict exists $worst $name] || [get_property $end slack] < [get_property [dict get $worst $name] slack]} {
        dict set worst $name $end
    }
}

# Setup endpoints counted from the timing graph alone: cell inputs and
# output ports with a slack. A full adder's carry output also ends paths
# there, inside its own cell, and is no check.
set constrained 0
foreach pin [sta::endpoints] {
    if {![get_property $pin is_port] && [get_property $pin direction] ne "input"} {
        continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
        incr constrained
    }
}

# Each class's endpoints as {slack path}, worst first
set members {}
foreach name [concat [dict keys $classes] other] {
    dict set members $name {}
}
set ranked {}
dict for {name end} $worst {
    set class [class_of [get_full_name [get_property $end startpoint]] $name [$end path_group_name]]
    set slack [get_property $end slack]
    dict lappend members $class [list $slack $end]
    lappend ranked [list $slack $end $class]
}
set ranked [lsort -real -index 0 $ranked]

set tns_all 0.0
dict for {class ends} $members {
    dict set members $class [lsort -real -index 0 $ends]
    set tns 0.0
    foreach row $ends {
        set tns [expr {$tns + min(0.0, [lindex $row 0])}]
    }
    dict set class_tns $class $tns
    set tns_all [expr {$tns_all + $tns}]
}

# ---------------------------------------------------------------- Worst paths

proc db_pin {pin} {
    if {[get_property $pin is_port]} {
        return [$::block findBTerm [get_full_name $pin]]
    }
    return [sta::sta_to_db_pin $pin]
}

proc is_driver {pin} {
    set direction [get_property $pin direction]
    if {[get_property $pin is_port]} {
        return [expr {$direction eq "input"}]
    }
    return [expr {$direction eq "output"}]
}

proc location {pin} {
    set object [db_pin $pin]
    if {[get_property $pin is_port]} {
        set box [$object getBBox]
    } else {
        lassign [$object getAvgXY] ok x y
        if {$ok} {
            return [list [microns $x] [microns $y]]
        }
        set box [[$object getInst] getBBox]
    }
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc sinks {pin} {
    set net [[db_pin $pin] getNet]
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

# The increment at the launching pin as the timing report gives it: a
# register's or macro's clock-to-output (for a partition, its view's arc,
# which holds its own clock tree), or a port's arrival with its budget
proc launch_delay {end} {
    set start [get_property $end startpoint]
    set start_name [get_full_name $start]
    set end_pin [get_property $end endpoint]
    if {[get_property $start is_port]} {
        return [get_property [lindex [get_property $end points] 0] arrival]
    }
    with_output_to_variable text {
        report_checks -through $start -to $end_pin -path_delay max -digits 3
    }
    foreach line [split $text \n] {
        set fields [regexp -all -inline {\S+} $line]
        if {[lindex $fields 3] eq $start_name && [string is double -strict [lindex $fields 0]]} {
            return [lindex $fields 0]
        }
    }
    fail "no launch of $start_name in the timing report of its path"
}

# Logic depth counts the cells between launch and capture. Wires run from a
# net's driver to the sink on the path, in Manhattan distance. The threshold
# mix takes every standard cell on the path, launch and capture included.
proc figures {end} {
    set points [get_property $end points]
    set pins [lmap point $points {get_property $point pin}]
    set arrivals [lmap point $points {get_property $point arrival}]
    set instances {}
    foreach pin $pins {
        if {![get_property $pin is_port]} {
            set inst [[db_pin $pin] getInst]
            if {$inst ni $instances} {
                lappend instances $inst
            }
        }
    }
    set launch [expr {[get_property [lindex $pins 0] is_port] ? "" : [lindex $instances 0]}]
    set capture [expr {[get_property [lindex $pins end] is_port] ? "" : [lindex $instances end]}]

    set depth 0
    set mix {R 0 L 0 SL 0}
    foreach inst $instances {
        if {$inst ne $launch && $inst ne $capture} {
            incr depth
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
            dict incr mix $flavour
        }
    }
    set macros {}
    foreach {role inst} [list launch $launch capture $capture] {
        if {$inst ne "" && [[$inst getMaster] isBlock]} {
            lappend macros "$role [[$inst getMaster] getName]"
        }
    }

    set wire_total 0.0
    set wire_longest 0.0
    set wire_delay 0.0
    set cell_delay 0.0
    set fanout [expr {[is_driver [lindex $pins 0]] ? [sinks [lindex $pins 0]] : 0}]
    for {set index 1} {$index < [llength $pins]} {incr index} {
        set from [lindex $pins [expr {$index - 1}]]
        set to [lindex $pins $index]
        set step [expr {[lindex $arrivals $index] - [lindex $arrivals [expr {$index - 1}]]}]
        if {[is_driver $from] && ![is_driver $to]} {
            lassign [location $from] x0 y0
            lassign [location $to] x1 y1
            set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            set wire_total [expr {$wire_total + $length}]
            set wire_longest [expr {max($wire_longest, $length)}]
            set wire_delay [expr {$wire_delay + $step}]
            set fanout [expr {max($fanout, [sinks $from])}]
        } else {
            set cell_delay [expr {$cell_delay + $step}]
        }
    }
    set launch_delay [launch_delay $end]
    if {$launch ne ""} {
        set cell_delay [expr {$cell_delay + $launch_delay}]
    }
    set delay [expr {$cell_delay + $wire_delay}]
    return [dict create depth $depth wire_total $wire_total wire_longest $wire_longest fanout $fanout \
        mix "[dict get $mix R]/[dict get $mix L]/[dict get $mix SL]" \
        macros [expr {[llength $macros] ? [join $macros ", "] : "none"}] \
        launch $launch_delay cells $cell_delay wires $wire_delay \
        wire_share [expr {$delay > 0 ? 100.0 * $wire_delay / $delay : 0.0}]]
}

# ---------------------------------------------------------------- Cells

# SLVT over every standard cell but fillers, taps and decap; macros and
# partitions carry no threshold suffix and fall out
set mix {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr mix $flavour
    }
}
set logic_cells [tcl::mathop::+ {*}[dict values $mix]]
if {$logic_cells == 0} {
    fail "$design at $stage has no standard cells"
}
set slvt_share [expr {100.0 * [dict get $mix SL] / $logic_cells}]

# ---------------------------------------------------------------- Report

with_output_to_variable worst_text {
    report_worst_slack -max
}
with_output_to_variable tns_text {
    report_tns
}
set tool_worst [lindex $worst_text end]
set tool_tns [lindex $tns_text end]
lassign [lindex $ranked 0] worst_slack worst_end worst_class

set problems {}
foreach name [dict keys $classes] {
    if {![llength [dict get $members $name]]} {
        lappend problems "class $name matches no endpoint"
    }
}
# report_worst_slack prints two decimals, so the two may differ by rounding
if {abs($worst_slack - $tool_worst) > 0.01} {
    lappend problems "the classes' worst setup slack [format %.2f $worst_slack] ps is not report_worst_slack's $tool_worst ps"
}
if {abs($tns_all - $tool_tns) > 0.01} {
    lappend problems "the classes' TNS [format %.2f $tns_all] ps is not report_tns's $tool_tns ps"
}
if {[dict size $worst] != $constrained} {
    lappend problems "the classes hold [dict size $worst] endpoints, the timing graph $constrained with a setup check"
}

file mkdir [file dirname $::env(CLASS_REPORT)]
set report [open $::env(CLASS_REPORT) w]
set clocks [expr {$stage eq "7_cts" ? "propagated clocks" : "ideal clocks"}]
puts $report "Setup by path class: $design at $stage, $mode mode, SS, wires estimated from placement, $clocks"
puts $report "Constraints [setting SDC]"
foreach view $views {
    puts $report "Partition view $view"
}
puts $report ""
puts $report [format "Worst setup slack %.2f ps (%s), report_worst_slack -max %s ps" $worst_slack $worst_class $tool_worst]
puts $report [format "TNS %.2f ps, report_tns %s ps" $tns_all $tool_tns]
puts $report "Endpoints [dict size $worst] in the classes, $constrained with a setup check in the timing graph"
puts $report [format "SLVT share of logic cells %.2f%%: SLVT %d, LVT %d, RVT %d of %d (fillers, taps, decap and macros left out)" \
    $slvt_share [dict get $mix SL] [dict get $mix L] [dict get $mix R] $logic_cells]

puts $report "\nClasses, in the order they are tried (start patterns -> end patterns, path groups)"
foreach {name rules} $classes {
    foreach rule $rules {
        lassign $rule starts ends groups
        set starts [expr {[llength $starts] ? [join $starts " "] : "any"}]
        set ends [expr {[llength $ends] ? [join $ends " "] : "any"}]
        set groups [expr {[llength $groups] ? ", group [join $groups {, }]" : ""}]
        puts $report [format "  %-18s %s -> %s%s" $name $starts $ends $groups]
    }
}
puts $report [format "  %-18s every other endpoint" other]

set line [string repeat - 66]
puts $report "\nBy class\n$line"
puts $report [format "%-18s %9s %12s %12s" class endpoints "worst ps" "TNS ps"]
puts $report $line
set total 0
foreach name [concat [dict keys $classes] other] {
    set ends [dict get $members $name]
    incr total [llength $ends]
    if {[llength $ends]} {
        puts $report [format "%-18s %9d %12.2f %12.2f" $name [llength $ends] [lindex $ends 0 0] \
            [dict get $class_tns $name]]
    } else {
        puts $report [format "%-18s %9d %12s %12s" $name 0 - -]
    }
}
puts $report $line
puts $report [format "%-18s %9d %12.2f %12.2f" all $total $worst_slack $tns_all]

set line [string repeat - 136]
puts $report "\nWorst path of each class\n$line"
puts $report [format "%-18s %9s %5s %9s %9s %6s %9s %-28s %9s %9s %9s %6s" class "slack ps" depth "wire um" \
    "longest" fanout R/L/SL macro "launch ps" "cells ps" "wires ps" "wire%"]
puts $report $line
set ends_text {}
foreach name [concat [dict keys $classes] other] {
    set ends [dict get $members $name]
    if {![llength $ends]} {
        continue
    }
    set end [lindex $ends 0 1]
    set path [figures $end]
    puts $report [format "%-18s %9.2f %5d %9.1f %9.1f %6d %9s %-28s %9.1f %9.1f %9.1f %6.1f" $name \
        [get_property $end slack] [dict get $path depth] [dict get $path wire_total] [dict get $path wire_longest] \
        [dict get $path fanout] [dict get $path mix] [dict get $path macros] [dict get $path launch] \
        [dict get $path cells] [dict get $path wires] [dict get $path wire_share]]
    lappend ends_text [format "%-18s %s -> %s" $name [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
}
puts $report $line
puts $report "Depth counts the cells between launch and capture; R/L/SL counts every standard cell on the path."
puts $report "Launch is the clock-to-output of the launching register or macro (for a partition, its view's arc,"
puts $report "which holds the partition's own clock tree), or an input port's arrival. The cells' delay includes"
puts $report "the launch unless the path starts at a port. Wire lengths are Manhattan, from a net's driver to the"
puts $report "sink on the path; the fanout is the most sinks of any net on the path."
puts $report "\nStart and end of each worst path"
foreach text $ends_text {
    puts $report "  $text"
}

# Endpoints that no class takes, by the unit that holds them; a copy of a
# clock gate goes to the unit whose name begins its own
set known {}
foreach inst [$block getInsts] {
    if {[regexp {^(u_[^.]+)\.} [$inst getName] -> unit] && $unit ni $known} {
        lappend known $unit
    }
}
set known [lmap pair [lsort -integer -decreasing -index 0 [lmap unit $known {list [string length $unit] $unit}]] {
    lindex $pair 1
}]
set units {}
foreach row [dict get $members other] {
    lassign $row slack end
    set name [get_full_name [get_property $end endpoint]]
    set inst [lindex [split $name /] 0]
    set unit "own registers"
    if {[string first / $name] < 0} {
        set unit "output ports"
    } elseif {[regexp {^u_partition_[0-9]+$} $inst]} {
        set unit "u_partition_*"
    } elseif {![regexp {^(u_[^.]+)\.} $inst -> unit]} {
        foreach candidate $known {
            if {[string match ${candidate}_* $inst]} {
                set unit $candidate
                break
            }
        }
    }
    if {![dict exists $units $unit]} {
        dict set units $unit [list 0 $slack]
    }
    dict set units $unit [list [expr {[lindex [dict get $units $unit] 0] + 1}] [lindex [dict get $units $unit] 1]]
}
if {[dict size $units]} {
    puts $report "\nOther, by the unit of the endpoint"
    puts $report [format "  %-22s %9s %12s" unit endpoints "worst ps"]
    dict for {unit figures} $units {
        puts $report [format "  %-22s %9d %12.2f" $unit {*}$figures]
    }
}

set line [string repeat - 150]
puts $report "\nThe 20 worst setup endpoints\n$line"
puts $report [format "%9s  %-62s %-56s %s" "slack ps" endpoint startpoint class]
puts $report $line
foreach row [lrange $ranked 0 19] {
    lassign $row slack end class
    puts $report [format "%9.2f  %-62s %-56s %s" $slack [get_full_name [get_property $end endpoint]] \
        [get_full_name [get_property $end startpoint]] $class]
}
puts $report $line

foreach problem $problems {
    puts $report "FAIL $problem"
}
close $report

puts [format "path_classes: %s %s %s: worst setup slack %.2f ps (%s), TNS %.2f ps, %d endpoints, SLVT %.2f%%" \
    $design $stage $mode $worst_slack $worst_class $tns_all [dict size $worst] $slvt_share]
if {[llength $problems]} {
    foreach problem $problems {
        puts "FAIL path_classes: $problem"
    }
    exit 1
}
