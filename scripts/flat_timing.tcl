# Flat timing of the routed slice: the top's netlist and parasitics with the
# routed partition's netlist and parasitics under each of its eight instances.
# One corner and one mode a session. Register-to-register paths are judged,
# the top's port paths are reported only.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat_timing: $name is not set"
    }
    return $::env($name)
}

set corner [setting FLAT_CORNER]
set mode [setting SIGNOFF_MODE]

foreach lib [setting LIB_FILES] {
    read_liberty $lib
}
read_verilog [setting BLOCK_NETLIST]
read_verilog [setting TOP_NETLIST]
link_design selenge_idx

# Port budgets count from the registers' mean clock arrival once the tree is built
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

set partitions [lmap inst [get_cells -filter "ref_name == score_partition" *] {get_full_name $inst}]
set failures 0
if {[llength $partitions] != 8} {
    puts "FAIL flat_partitions/$mode/$corner: [llength $partitions] partition instances, 8 expected"
    incr failures
}

# Every partition must be read as its netlist, not as an empty cell
foreach inst $partitions {
    set inner [llength [get_cells -quiet $inst/*]]
    if {$inner == 0} {
        puts "FAIL flat_link/$mode/$corner: $inst has no cells of its own"
        incr failures
    }
}

# Judged paths: from a register's or key macro's clock pin to any endpoint
# that is not a top-level port
set key_macro fakeram_256x64
set launch [all_registers -clock_pins]
set capture {}
foreach pin [sta::endpoints] {
    if {![$pin is_top_level_port]} {
        lappend capture $pin
    }
}
set boundary_in {}
set boundary_out {}
foreach inst $partitions {
    foreach pin [get_pins -quiet $inst/*] {
        if {[get_property $pin direction] eq "output"} {
            lappend boundary_out $pin
        } elseif {[file tail [get_full_name $pin]] ni {core_clk scan_en}} {
            lappend boundary_in $pin
        }
    }
}

proc level {name} {
    set head [lindex [split $name /] 0]
    expr {$head in $::partitions ? $head : "top"}
}

proc describe {path} {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    format "%+.1f ps at %s from %s" $slack $end $start
}

proc worst {paths} {
    lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 1
}

proc usable {slack} {
    expr {$slack ne "" && [string is double -strict $slack] && abs($slack) < 1e20}
}

foreach {check delay} {setup max hold min} {
    set tag $check/$mode/$corner
    set paths [find_timing_paths -path_delay $delay -from $launch -to $capture -group_path_count 1000000]
    if {![llength $paths]} {
        puts "FAIL flat_$tag: no constrained path"
        incr failures
        continue
    }

    # Endpoints of the judged set
    set counts {top 0 partition 0 macro 0}
    foreach path $paths {
        set pin [get_property $path endpoint]
        dict incr counts [expr {[level [get_full_name $pin]] eq "top" ? "top" : "partition"}]
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $key_macro} {
            dict incr counts macro
        }
    }
    puts [format "judged flat_%s: %d endpoints, %d in the top, %d in the partitions (%d at key macros)" \
        $tag [llength $paths] [dict get $counts top] [dict get $counts partition] [dict get $counts macro]]
    foreach {group label} {top "in the top" partition "in the partitions" macro "at key macros"} {
        if {[dict get $counts $group] == 0} {
            puts "FAIL flat_judged/$tag: no judged endpoint $label"
            incr failures
        }
    }

    # Paths across a partition's pins
    foreach {side pins} [list into $boundary_in out_of $boundary_out] {
        set path [worst [find_timing_paths -path_delay $delay -from $launch -through $pins -to $capture -group_path_count 1]]
        if {$path eq "" || ![usable [get_property $path slack]]} {
            puts "FAIL flat_judged/$tag: no judged path [string map {_ " "} $side] a partition"
            incr failures
            continue
        }
        puts "judged flat_$tag: [string map {_ " "} $side] a partition [describe $path]"
    }

    set path [worst $paths]
    set slack [get_property $path slack]
    if {![usable $slack]} {
        puts "FAIL flat_$tag: no usable slack ($slack)"
        incr failures
        continue
    }
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    puts "$verdict flat_$tag: worst slack [describe $path]"
    if {$slack < 0} {
        incr failures
    }

    # The port budgets count from the mean clock arrival at the level's
    # registers, and here that mean takes in the partitions' registers as
    # well, so the port paths are printed and not judged
    set port_paths [concat \
        [find_timing_paths -path_delay $delay -from [all_inputs -no_clocks] -group_path_count 1] \
        [find_timing_paths -path_delay $delay -to [all_outputs] -group_path_count 1]]
    set port_path [worst $port_paths]
    if {$port_path eq ""} {
        puts "SKIP flat_${check}_ports/$mode/$corner: no constrained port path, not judged"
        set port_slack 1e30
    } else {
        puts "SKIP flat_${check}_ports/$mode/$corner: worst slack [describe $port_path], not judged"
        set port_slack [get_property $port_path slack]
    }

    # Every path must be a judged or a port path
    set overall [sta::worst_slack -$delay]
    if {[usable $overall] && $overall < min($slack, $port_slack) - 0.01} {
        puts [format "FAIL flat_%s: a path of %+.1f ps is neither judged nor a port path" $tag $overall]
        incr failures
    }
}
puts "SKIP flat_ports/$mode/$corner: port paths are not judged here. Their budgets count from the mean clock\
    arrival at the top's own registers, which only the top timed alone has, and sign-off times them there."

report_checks -path_delay max -from $launch -to $capture -group_path_count 3 -format end
report_checks -path_delay min -from $launch -to $capture -group_path_count 3 -format end
report_checks -path_delay min -from $launch -to $capture -fields {slew cap} -digits 1
report_checks -path_delay min -from [all_inputs -no_clocks] -fields {slew cap} -digits 1
exit [expr {$failures ? 1 : 0}]
