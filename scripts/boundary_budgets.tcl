# Flat timing of the routed slice at one corner: how early the top's data
# reaches each partition's inputs, against the mean clock arrival at that
# partition's own registers, which is what the partition's input budgets
# count from. One corner and one mode a session.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "boundary_budgets: $name is not set"
    }
    return $::env($name)
}

set corner [setting FLAT_CORNER]
foreach lib [setting LIB_FILES] {
    read_liberty $lib
}
read_verilog [setting BLOCK_NETLIST]
read_verilog [setting TOP_NETLIST]
link_design selenge_idx

set ::clock_tree_built 1
read_sdc [setting SDC]
proc read_parasitics {} {
    read_spef [setting TOP_SPEF]
    foreach inst [get_cells -filter "ref_name == score_partition" *] {
        read_spef -path [get_full_name $inst] [setting BLOCK_SPEF]
    }
}
read_parasitics
read_sdc [setting SDC]
read_parasitics

proc pin_value {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "boundary_budgets: no $property at [get_full_name $pin]"
    }
    return $value
}

# Mean of the early and late rising arrival over a partition's own flops
proc register_mean {partition} {
    set times {}
    foreach pin [get_pins -quiet $partition/*/CLK] {
        set cell [get_cells -of_objects $pin]
        if {![string match SDFH* [get_property $cell ref_name]]} continue
        # spare flops have their clock pins tied
        if {[string match *spare_* [get_full_name $cell]]} continue
        lappend times [expr {([pin_value $pin arrival_min_rise] + [pin_value $pin arrival_max_rise]) / 2}]
    }
    if {![llength $times]} {
        error "boundary_budgets: $partition has no registers"
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Earliest clock arrival at the registers that launch to a pin
proc launch_clock {pin} {
    set times {}
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[get_property $start is_port]} continue
        set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/CLK]
        if {[llength $clock_pin]} {
            lappend times [pin_value $clock_pin arrival_min_rise]
        }
    }
    if {![llength $times]} {
        error "boundary_budgets: no register launches to [get_full_name $pin]"
    }
    return [tcl::mathfunc::min {*}$times]
}

# Earliest arrival of either edge at each pin of a group
proc earliest {pins} {
    set worst {1e9 ""}
    foreach pin $pins {
        set time [expr {min([pin_value $pin arrival_min_rise], [pin_value $pin arrival_min_fall])}]
        if {$time < [lindex $worst 0]} {
            set worst [list $time [get_full_name $pin]]
        }
    }
    return $worst
}

set groups {
    query {query_start query_half query_chunk[*] query_weight[*] core_rst_n}
    refill {refill_valid refill_address[*] refill_beat[*] refill_data[*]}
}
puts [format "%-14s %-7s %12s %14s %10s %13s %13s  %s" partition group "mean clock" "earliest data" "after mean" \
    "launch clock" "launch to pin" "pin"]
set lowest {}
set shortest {}
foreach inst [lsort [lmap cell [get_cells -filter "ref_name == score_partition" *] {get_full_name $cell}]] {
    set mean [register_mean $inst]
    dict for {group patterns} $groups {
        set pins [get_pins [lmap pattern $patterns {string cat $inst/ $pattern}]]
        lassign [earliest $pins] time pin
        set margin [expr {$time - $mean}]
        set launch [launch_clock [get_pins $pin]]
        set wire [expr {$time - $launch}]
        puts [format "%-14s %-7s %9.1f ps %11.1f ps %7.1f ps %10.1f ps %10.1f ps  %s" $inst $group $mean $time $margin \
            $launch $wire $pin]
        if {![dict exists $lowest $group] || $margin < [dict get $lowest $group]} {
            dict set lowest $group $margin
        }
        if {![dict exists $shortest $group] || $wire < [dict get $shortest $group]} {
            dict set shortest $group $wire
        }
    }
}
dict for {group margin} $lowest {
    puts [format "lowest %s: data %.1f ps after the partition's mean clock arrival at %s, shortest launch clock to pin %.1f ps" \
        $group $margin [string toupper $corner] [dict get $shortest $group]]
}

# Latest data against the same mean: how much of the cycle the top's wires
# take ahead of each partition's inputs, and after its score outputs (the
# period less the time from the mean arrival to where the top needs the data)
proc latest_arrival {pin} {
    return [expr {max([pin_value $pin arrival_max_rise], [pin_value $pin arrival_max_fall])}]
}

proc latest_required {pin} {
    return [expr {min([pin_value $pin arrival_max_rise] + [pin_value $pin slack_max_rise], \
        [pin_value $pin arrival_max_fall] + [pin_value $pin slack_max_fall])}]
}

set period [get_property [get_clocks core_clk] period]
dict set groups score {score_valid score_value[*]}
set taken {}
foreach inst [lsort [lmap cell [get_cells -filter "ref_name == score_partition" *] {get_full_name $cell}]] {
    set mean [register_mean $inst]
    dict for {group patterns} $groups {
        set outside 0
        foreach pin [get_pins [lmap pattern $patterns {string cat $inst/ $pattern}]] {
            if {$group eq "score"} {
                set time [expr {$mean + $period - [latest_required $pin]}]
            } else {
                set time [expr {[latest_arrival $pin] - $mean}]
            }
            set outside [expr {max($outside, $time)}]
        }
        if {![dict exists $taken $group] || $outside > [dict get $taken $group]} {
            dict set taken $group $outside
        }
    }
}
dict for {group outside} $taken {
    puts [format "latest %s: the top's wires take %.1f ps of the %.1f ps cycle at %s, from the partition's mean clock arrival" \
        $group $outside $period [string toupper $corner]]
}
