# Flat timing of the routed slice: the top's netlist and parasitics with the
# routed partition's netlist and parasitics under each of its eight instances.
# One corner and one mode a session; a negative setup or hold slack fails.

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

set partitions [llength [get_cells -filter "ref_name == score_partition" *]]
set failures 0
if {$partitions != 8} {
    puts "FAIL flat_partitions/$mode/$corner: $partitions partition instances, 8 expected"
    incr failures
}

# Every partition must be read as its netlist, not as an empty cell
foreach inst [get_cells -filter "ref_name == score_partition" *] {
    set inner [llength [get_cells -quiet [get_full_name $inst]/*]]
    if {$inner == 0} {
        puts "FAIL flat_link/$mode/$corner: [get_full_name $inst] has no cells of its own"
        incr failures
    }
}

foreach {check delay} {setup max hold min} {
    set slack [sta::worst_slack -$delay]
    if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} {
        puts "FAIL flat_$check/$mode/$corner: no constrained path"
        incr failures
        continue
    }
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1] 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    puts [format "%s flat_%s/%s/%s: worst slack %+.1f ps at %s" $verdict $check $mode $corner $slack $endpoint]
    if {$slack < 0} {
        incr failures
    }
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay min -fields {slew cap} -digits 1
exit [expr {$failures ? 1 : 0}]
