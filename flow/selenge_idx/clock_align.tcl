# The partitions' clock pins of the routed top set against its own
# registers at SS on the extracted wires, with a buffer before each pin that
# arrives early, and those nets routed again

source [file join [file dirname [info script]] .. common.tcl]

# The tree builder balances a partition's pin with the late latency of its
# view, so the partition's registers, at the midpoint of their early and late
# arrival, run about half the view's spread (15 ps at SS) ahead of the top's
# registers, and the columns differ by the load on their taps. A partition
# whose pin plus the view's latency is more than CLOCK_ALIGN_BAND ahead of
# the mean arrival at the top's registers, which the boundary wires' budgets
# count from, gets a buffer at its pin of whichever CLOCK_ALIGN_CELLS comes
# nearest. Only the extracted wires show the offset: on the tree's estimates
# the partitions seemed 18 to 28 ps late.
set start [setting ALIGN_START]
set stage [setting ALIGN_STAGE]

define_corners ss
foreach lib [setting LIB_FILES] {
    read_liberty -corner ss $lib
}
read_db [stage_file $start.odb]
set_dont_use [setting DONT_USE]
source [file join [setting PLATFORM_DIR] setRC.tcl]
set_layers
set_routing_layers -clock [setting CLOCK_ROUTING_LAYERS]
estimate_parasitics -placement
time_on_wires [list read_spef [stage_file $start.spef]]

proc view_table {library pin_text timing_type} {
    set at [string first "timing_type : $timing_type;" $pin_text]
    set tail [string range $pin_text $at end]
    if {$at < 0 || ![regexp {cell_rise\((\w+)\)\s*\{\s*values\(\s*"([^"]*)"\s*\)} $tail -> template values]} {
        error "clock tree: the partition's view has no $timing_type table"
    }
    if {![regexp "lu_table_template\\($template\\)\\s*\\{\[^\\}\]*index_1\\(\\s*\"(\[^\"\]*)\"" $library -> index]} {
        error "clock tree: the partition's view has no template $template"
    }
    return [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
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

proc partition_latency {pin} {
    set early [table_value $::view_early [get_property $pin slew_min_rise]]
    set late [table_value $::view_late [get_property $pin slew_max_rise]]
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise] + $early + $late) / 2}]
}

proc register_mean {} {
    set times {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock core_clk] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell ref_name] eq "score_partition"} continue
        lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set view [lsearch -inline [setting LIB_FILES] *score_partition_*.lib]
set file [open $view]
set library [read $file]
close $file
if {![regexp -indices {pin\s*\(\s*"?core_clk"?\s*\)} $library span]} {
    error "clock align: $view has no pin core_clk"
}
set pin_text [string range $library [lindex $span 1] end]
set view_early [view_table $library $pin_text min_clock_tree_path]
set view_late [view_table $library $pin_text max_clock_tree_path]

set block [ord::get_db_block]
file mkdir [stage_file reports]
set report [open [stage_file reports/$stage.align.rpt] w]
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------- Buffers

set band [setting CLOCK_ALIGN_BAND]
set target [register_mean]
puts $report [format "mean arrival at the top's registers %.1f ps" $target]
set touched {}
set buffers 0
foreach pin [get_pins u_partition_*/core_clk] {
    set name [get_full_name $pin]
    set before [partition_latency $pin]
    set short [expr {$target - $before}]
    if {$short <= $band} {
        puts $report [format "%-24s %+6.1f ps, left as it is" $name [expr {-$short}]]
        continue
    }
    set partition [get_full_name [get_cells -of_objects $pin]]
    set xy [lmap dbu [lrange [[$block findITerm $name] getAvgXY] 1 2] {microns $dbu}]
    set buffer [insert_buffer -buffer_cell [lindex [setting CLOCK_ALIGN_CELLS] 0] -load_pins $pin \
        -location $xy -buffer_name ${partition}_clock_align -net_name ${partition}_clock_align]
    set best {}
    foreach cell [setting CLOCK_ALIGN_CELLS] {
        replace_cell $buffer $cell
        set miss [expr {abs($target - [partition_latency $pin])}]
        if {$best eq {} || $miss < [lindex $best 1]} {
            set best [list $cell $miss]
        }
    }
    replace_cell $buffer [lindex $best 0]
    incr buffers
    set after [partition_latency $pin]
    puts $report [format "%-24s %+6.1f ps, with %s %+6.1f ps" $name [expr {-$short}] [lindex $best 0] \
        [expr {$after - $target}]]
    foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend touched [[$iterm getNet] getName]
        }
    }
}
close $report

# ---------------------------------------------------------------- Route

proc lock_start_cells {status} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_status [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"
                && [dict get $::start_status [$inst getName]] eq "PLACED"} {
            $inst setPlacementStatus $status
        }
    }
}
lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED
check_placement -verbose

filler_placement [setting FILL_CELLS]
global_connect
global_route -end_incremental
foreach name [lsort -unique $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts [format "clock_align: %d buffers, %d nets routed again" $buffers [llength [lsort -unique $touched]]]

lassign [split [setting ROUTING_LAYERS] -] bottom_layer top_layer
detailed_route -output_drc [stage_file reports/$stage.drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file [stage_file reports/$stage.antenna.rpt]
check_wiring

save_stage $stage
write_def [stage_file $stage.def]
write_verilog [stage_file $stage.v]
