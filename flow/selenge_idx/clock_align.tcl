# The partitions' clock pins of the routed top set against the registers at
# the far end of their boundary wires, at SS on the extracted wires, with a
# buffer before each pin that arrives early, and those nets routed again

source [file join [file dirname [info script]] .. common.tcl]

# The tree builder balances a partition's pin with the late latency of its
# view, so the partition's registers, at the midpoint of their early and late
# arrival, run about half the view's spread (15 ps at SS) ahead of the top's
# registers, and the columns differ by the load on their taps. A partition
# whose pin plus the view's latency is more than CLOCK_ALIGN_BAND ahead of
# the middle of its boundary registers' arrivals gets a buffer at its pin of
# whichever CLOCK_ALIGN_CELLS comes nearest. Only the extracted wires show
# the offset: on the tree's estimates the partitions seemed 18 to 28 ps late.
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

proc arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# The top's registers at the far end of a partition's boundary wires: those
# that launch to its query, reset and refill pins and those that capture
# from its score pins, as the port clock check pairs them
proc boundary_registers {partition} {
    set inputs [get_pins [lmap pattern {query_* core_rst_n refill_*} {string cat $partition/ $pattern}]]
    set pins [concat [get_fanin -to $inputs -startpoints_only -flat] \
        [get_fanout -from [get_pins $partition/score_*] -endpoints_only -flat]]
    set clocks {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        if {![string match SDFH* [get_property $cell ref_name]]} continue
        dict set clocks [get_full_name $cell] [get_pins [get_full_name $cell]/CLK]
    }
    if {![dict size $clocks]} {
        error "clock align: no top register at the boundary of $partition"
    }
    return [dict values $clocks]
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

# Each partition's target is the middle of its boundary registers' arrivals,
# which leaves the most of the boundary budget to either side
set band [setting CLOCK_ALIGN_BAND]
set touched {}
set resized {}
set buffers 0
foreach pin [get_pins u_partition_*/core_clk] {
    set name [get_full_name $pin]
    set partition [get_full_name [get_cells -of_objects $pin]]
    set times [lmap clock [boundary_registers $partition] {arrival $clock}]
    set target [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    set short [expr {$target - [partition_latency $pin]}]
    puts -nonewline $report [format "%-24s %4d registers %.1f to %.1f ps, %+6.1f ps from their middle" $name \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {-$short}]]

    # A buffer that an earlier pass put here is sized again; a new one is
    # kept only where it comes nearer than none
    set iterm [$block findITerm $name]
    set driver [[$iterm getNet] getFirstOutput]
    set buffer ""
    if {$driver ne "NULL" && [string match ${partition}_clock_align* [[$driver getInst] getName]]} {
        set buffer [get_cells [[$driver getInst] getName]]
    }
    if {abs($short) <= $band || ($buffer eq "" && $short < 0)} {
        puts $report ", left as it is"
        continue
    }
    set best {}
    if {$buffer eq ""} {
        set clock_net [$iterm getNet]
        set xy [lmap dbu [lrange [$iterm getAvgXY] 1 2] {microns $dbu}]
        set buffer [insert_buffer -buffer_cell [lindex [setting CLOCK_ALIGN_CELLS] 0] -load_pins $pin \
            -location $xy -buffer_name ${partition}_clock_align -net_name ${partition}_clock_align]
        set best [list none [expr {abs($short)}]]
    } else {
        set clock_net ""
        set best [list [get_property $buffer ref_name] [expr {abs($short)}]]
    }
    set previous [lindex $best 0]
    foreach cell [setting CLOCK_ALIGN_CELLS] {
        replace_cell $buffer $cell
        set miss [expr {abs($target - [partition_latency $pin])}]
        if {$miss < [lindex $best 1]} {
            set best [list $cell $miss]
        }
    }
    set inst [$block findInst [get_full_name $buffer]]
    if {[lindex $best 0] eq "none"} {
        set buffer_net [[$inst findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $clock_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $buffer_net
        puts $report ", left as it is: no buffer comes nearer"
        continue
    }
    replace_cell $buffer [lindex $best 0]
    puts $report [format ", with %s %+6.1f ps" [lindex $best 0] [expr {[partition_latency $pin] - $target}]]
    if {[lindex $best 0] eq $previous} {
        continue
    }
    incr buffers
    lappend resized [$inst getName]
    foreach buffer_iterm [$inst getITerms] {
        if {[$buffer_iterm getNet] ne "NULL" && ![$buffer_iterm isSpecial]} {
            lappend touched [[$buffer_iterm getNet] getName]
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
# Only the new and resized buffers may move
lock_start_cells LOCKED
foreach name $resized {
    [$block findInst $name] setPlacementStatus PLACED
}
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
puts [format "clock_align: %d buffers placed or sized, %d nets routed again" $buffers [llength [lsort -unique $touched]]]

lassign [split [setting ROUTING_LAYERS] -] bottom_layer top_layer
detailed_route -output_drc [stage_file reports/$stage.drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file [stage_file reports/$stage.antenna.rpt]
check_wiring

save_stage $stage
write_def [stage_file $stage.def]
write_verilog [stage_file $stage.v]
