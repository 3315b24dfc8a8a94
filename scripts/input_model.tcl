# The partition's pins timed three ways, one corner a session: the routed
# top on the partition's views (top), the flat slice (flat) and the
# partition alone on its own constraints (alone). Each session writes a
# line per pin to INPUT_MODEL_OUT, which scripts/input_model.py reads.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "input_model: $name is not set"
    }
    return $::env($name)
}

set step [setting INPUT_MODEL_STEP]
if {$step ni {top flat alone}} {
    error "input_model: unknown step '$step'"
}
set corner [setting INPUT_MODEL_CORNER]
set mode [setting SIGNOFF_MODE]

foreach lib [setting LIB_FILES] {
    read_liberty $lib
}
if {$step ne "top"} {
    read_verilog [setting BLOCK_NETLIST]
}
if {$step ne "alone"} {
    read_verilog [setting TOP_NETLIST]
    link_design selenge_idx
} else {
    link_design score_partition
}

# Port budgets count from the registers' mean clock arrival once the tree
# is built. The SDC is read twice, since its load and budgets are timed
# wrongly until the parasitics are read again after them.
proc read_parasitics {} {
    if {$::step eq "alone"} {
        read_spef [setting BLOCK_SPEF]
        return
    }
    read_spef [setting TOP_SPEF]
    if {$::step eq "flat"} {
        foreach inst [get_cells -filter "ref_name == score_partition" *] {
            read_spef -path [get_full_name $inst] [setting BLOCK_SPEF]
        }
    }
}
set ::clock_tree_built 1
read_sdc [setting SDC]
read_parasitics
read_sdc [setting SDC]
read_parasitics

proc value {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

proc must {pin property} {
    set value [value $pin $property]
    if {$value eq ""} {
        error "input_model: no $property at [get_full_name $pin]"
    }
    return $value
}

# Port groups of the partition
proc group {port} {
    switch -glob -- $port {
        query_* { return query }
        refill_* { return refill }
        core_rst_n { return reset }
        scan_in* { return scan }
        score_* { return score }
        scan_out* { return scan_out }
        core_clk { return clock }
        scan_en { return scan_en }
    }
    return other
}

# Partition instances, or the partition itself as ""
if {$step eq "alone"} {
    set partitions {""}
} else {
    set partitions [lsort [lmap cell [get_cells -filter "ref_name == score_partition" *] {get_full_name $cell}]]
    if {[llength $partitions] != 8} {
        error "input_model: [llength $partitions] partition instances, 8 expected"
    }
}

proc prefix {inst} {
    expr {$inst eq "" ? "" : "$inst/"}
}

set out [open [setting INPUT_MODEL_OUT] w]
puts $out "session $step $mode $corner"
puts $out [format "period %.3f" [get_property [get_clocks core_clk] period]]

# Mean of the early and late rising arrival at the partition's flops, as
# at_mean_arrival counts it (the key macros and clock gates are no sinks)
proc register_mean {inst} {
    set times {}
    foreach pin [get_pins -quiet [prefix $inst]*/CLK] {
        if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        # spare flops have their clock pins tied
        if {[string match *spare_* [get_full_name $pin]]} continue
        lappend times [expr {([must $pin arrival_min_rise] + [must $pin arrival_max_rise]) / 2}]
    }
    if {![llength $times]} {
        error "input_model: no registers in '$inst'"
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

if {$step ne "top"} {
    foreach inst $partitions {
        puts $out [format "mean %s %.3f" [expr {$inst eq "" ? "-" : $inst}] [register_mean $inst]]
    }
}

# The partition alone: the register its input budgets count from, and the
# input delay of each port as the path report gives it
proc external_delay {port} {
    with_output_to_variable text [list report_checks -path_delay max -from [get_ports $port] \
        -format full -digits 3]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]?\s*input external delay} $text -> delay]} {
        return ""
    }
    return $delay
}

if {$step eq "alone"} {
    set reference [lindex [at_mean_arrival core_clk] end]
    if {![llength [get_pins -quiet $reference]]} {
        error "input_model: at_mean_arrival gave no reference pin"
    }
    puts $out [format "reference %s %.3f %.3f %.3f" [get_full_name $reference] \
        [must $reference arrival_max_rise] [must $reference arrival_min_rise] [mean_clock_arrival core_clk]]
}

# Pins of the partition by direction: the view's pins in the top, its
# ports alone
proc partition_ports {direction} {
    if {$::step eq "alone"} {
        set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
        return [lmap port $ports {get_full_name $port}]
    }
    set inst [lindex $::partitions 0]
    set names {}
    foreach pin [get_pins $inst/*] {
        if {[get_property $pin direction] eq $direction} {
            lappend names [string range [get_full_name $pin] [string length $inst/] end]
        }
    }
    return $names
}

# Leaf pins inside the partition on a port's net, of one direction: the
# first cells of an input, the driver of an output
proc inner_pins {inst port direction} {
    if {$::step eq "alone"} {
        set net [get_nets -quiet -of_objects [get_ports $port]]
    } else {
        set net [get_nets -quiet "$inst/$port"]
    }
    set pins {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne $direction} continue
        if {$inst ne "" && ![string match "$inst/*" [get_full_name $pin]]} continue
        lappend pins $pin
    }
    return $pins
}

# Worst setup slack among a port's first cells inside: the load pin and
# edge, its slack, late arrival and slew, the cell, and the latest arrival
# of either edge at any of them
proc first_cell {loads} {
    set worst {}
    set latest ""
    foreach pin $loads {
        foreach edge {rise fall} {
            set slack [value $pin slack_max_$edge]
            set arrival [value $pin arrival_max_$edge]
            if {$slack eq "" || $arrival eq ""} continue
            set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
            if {![llength $worst] || $slack < [lindex $worst 1]} {
                set cell [get_cells -of_objects $pin]
                set worst [list [get_full_name $pin] $slack $arrival [must $pin slew_max_$edge] \
                    [get_property $cell ref_name] $edge]
            }
        }
    }
    return [expr {[llength $worst] ? [concat $worst $latest] : {}}]
}

# Latest arrival, worst slack and earliest required time of either edge
proc timing_at {pins} {
    set latest ""
    set worst ""
    set required ""
    foreach pin $pins {
        foreach edge {rise fall} {
            set slack [value $pin slack_max_$edge]
            set arrival [value $pin arrival_max_$edge]
            if {$slack eq "" || $arrival eq ""} continue
            set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
            set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
            set time [expr {$arrival + $slack}]
            set required [expr {$required eq "" ? $time : min($required, $time)}]
        }
    }
    return [expr {$latest eq "" ? {} : [list $worst $latest $required]}]
}

proc pin_slews {pin} {
    set slews {}
    foreach side {max min} {
        foreach edge {rise fall} {
            set slew [value $pin slew_${side}_$edge]
            lappend slews [expr {$slew eq "" ? "-" : [format %.3f $slew]}]
        }
    }
    return $slews
}

set inputs [partition_ports input]
set outputs [partition_ports output]
if {![llength $inputs] || ![llength $outputs]} {
    error "input_model: no partition pins found"
}

foreach inst $partitions {
    set label [expr {$inst eq "" ? "-" : $inst}]

    # Inputs: in the top the view's pin, with its slews at both ends of the
    # corner; inside the partition the first cells
    foreach port $inputs {
        set kind [group $port]
        if {$step eq "top"} {
            set pin [get_pins "$inst/$port"]
            set timing [timing_at $pin]
            if {![llength $timing]} {
                set timing {- - -}
            } else {
                set timing [lmap number $timing {format %.3f $number}]
            }
            puts $out [format "pin %s %s %s %s %s %s" $label $port $kind [join [pin_slews $pin] " "] \
                [lindex $timing 0] [lindex $timing 1]]
            continue
        }
        if {$kind in {clock scan_en}} continue
        set first [first_cell [inner_pins $inst $port input]]
        if {![llength $first]} {
            puts $out "unconstrained $label $port $kind"
            continue
        }
        lassign $first load slack arrival slew cell edge latest
        set line [format "first %s %s %s %.3f %.3f %.3f %s %s %s %.3f" $label $port $kind $slack $arrival $slew \
            $edge $cell $load $latest]
        if {$step eq "alone"} {
            set pin [get_ports $port]
            set delay [external_delay $port]
            append line [format " port %.3f %.3f %s" \
                [expr {max([must $pin arrival_max_rise], [must $pin arrival_max_fall])}] \
                [expr {max([must $pin slew_max_rise], [must $pin slew_max_fall])}] \
                [expr {$delay eq "" ? "-" : $delay}]]
        }
        puts $out $line
    }

    # Outputs: the view's pin in the top, the port alone, and in flat
    # timing the driver inside
    foreach port $outputs {
        set kind [group $port]
        switch $step {
            top { set pins [get_pins "$inst/$port"] }
            alone { set pins [get_ports $port] }
            flat { set pins [inner_pins $inst $port output] }
        }
        set timing [timing_at $pins]
        if {![llength $timing]} {
            puts $out "unconstrained $label $port $kind"
            continue
        }
        puts $out [format "output %s %s %s %.3f %.3f %.3f" $label $port $kind {*}$timing]
    }
}
close $out
puts "input_model: $step $mode $corner written to [setting INPUT_MODEL_OUT]"
