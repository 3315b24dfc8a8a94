# Constraints of one mode (SIGNOFF_MODE) on a layout stage: strict SDC reading, no unconstrained endpoint.
# Prints PASS or FAIL for each item and exits 1 on any FAIL.

source [file join [file dirname [info script]] .. flow common.tcl]

set failures 0
proc verdict {item ok detail} {
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

proc first_lines {text count} {
    set lines [lsearch -all -inline -not [split [string trim $text] \n] ""]
    set shown [join [lrange $lines 0 [expr {$count - 1}]] "\n    "]
    if {[llength $lines] > $count} {
        append shown "\n    ... [expr {[llength $lines] - $count}] more lines"
    }
    return $shown
}

set mode [setting SIGNOFF_MODE]
read_libraries
read_db [stage_file [setting CHECK_STAGE].odb]

# ---------------------------------------------------------------- Object queries

# Every pattern of an object query in the SDC must match something, with
# -quiet or without. Each pattern is looked up on its own, so one that
# matches nothing is caught inside a list whose other patterns match.
namespace eval sdc_query {
    variable empty {}
    variable value_options {-filter -of_objects}
}

proc sdc_query::check {command arguments} {
    variable empty
    variable value_options
    set options {}
    set patterns {}
    set of_objects 0
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set argument [lindex $arguments $index]
        if {$argument in $value_options} {
            if {$argument eq "-of_objects"} {
                set of_objects 1
            }
            lappend options $argument [lindex $arguments [incr index]]
        } elseif {[string index $argument 0] eq "-"} {
            if {$argument ne "-quiet"} {
                lappend options $argument
            }
        } else {
            lappend patterns {*}$argument
        }
    }
    if {$of_objects} {
        return
    }
    foreach pattern $patterns {
        if {[llength [sdc_query::original_$command -quiet {*}$options $pattern]] == 0} {
            lappend empty "$command $pattern"
        }
    }
}

foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::sdc_query::original_$command
    proc ::$command {args} [format {
        sdc_query::check %1$s $args
        return [uplevel 1 [list ::sdc_query::original_%1$s {*}$args]]
    } $command]
}

# ---------------------------------------------------------------- SDC

set_dont_use [setting DONT_USE]
sta::redirect_string_begin
set read_failed [catch {read_sdc [setting SDC]} read_message]
set messages [sta::redirect_string_end]

foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::sdc_query::original_$command ::$command
}

verdict sdc_read/$mode [expr {!$read_failed}] \
    [expr {$read_failed ? "[setting SDC] stops: $read_message" : "[setting SDC] reads in the $mode mode"}]

# The timer warns of each object that a query or a bare name did not find
set unmatched [lsearch -all -inline -regexp [split $messages \n] {not found|STA-03(49|51|54|61|63|66)}]
set unmatched [lsort -unique [concat $unmatched $sdc_query::empty]]
verdict sdc_objects/$mode [expr {[llength $unmatched] == 0}] \
    [expr {[llength $unmatched] ? "[llength $unmatched] queries match nothing:\n    [join [lrange $unmatched 0 9] "\n    "]" : "every object that the SDC names exists"}]

set warnings [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR|Warning|Error}]
verdict sdc_messages/$mode [expr {[llength $warnings] == 0}] \
    [expr {[llength $warnings] ? "[llength $warnings] warnings or errors while reading:\n    [join [lrange $warnings 0 9] "\n    "]" : "no warning while reading"}]

if {$read_failed} {
    puts "check_constraints: [incr failures 0] FAIL"
    exit 1
}

# ---------------------------------------------------------------- Timing checks

# check_setup lists ports without delays, unclocked registers, unconstrained
# endpoints, loops and generated clocks without a master; it prints nothing
# when all is well.
sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
verdict check_setup/$mode [expr {[string trim $setup_report] eq ""}] \
    [expr {[string trim $setup_report] eq "" ? "no finding" : "\n    [first_lines $setup_report 8]"}]

sta::redirect_string_begin
report_checks -unconstrained -path_delay min_max -format full -path_group unconstrained \
    -group_path_count 1000000 -endpoint_path_count 1
set path_report [sta::redirect_string_end]
set endpoints {}
set endpoint ""
foreach line [split $path_report \n] {
    if {[regexp {^Endpoint:\s+(\S+)} $line -> name]} {
        set endpoint $name
    } elseif {[string match "*Path is unconstrained*" $line]} {
        lappend endpoints $endpoint
    }
}
set endpoints [lsort -unique $endpoints]

# With no path the report says so; a report with neither is not read as a pass
set read_report [expr {[llength $endpoints] > 0 || [string match "*No paths found*" $path_report]}]
verdict unconstrained/$mode [expr {$read_report && [llength $endpoints] == 0}] \
    [expr {!$read_report ? "the unconstrained path report could not be read:\n    [first_lines $path_report 4]" :
           [llength $endpoints] ? "[llength $endpoints] endpoints have no constraint: [lrange $endpoints 0 9]" : "every endpoint is constrained"}]

puts [expr {$failures ? "check_constraints: $failures FAIL" : "check_constraints: all PASS"}]
exit [expr {$failures ? 1 : 0}]
