# core_clk's way from its pin to the spine's taps, built again as a trunk
# along the spine

# The tree builder reaches the six taps through an H-tree over the whole die,
# from the west pin to the middle of the die and back, about 330 ps at SS to
# the column taps, though the taps stand on one line next to the pin. That
# way is replaced by a fixed one: from the pin down to the spine, then east
# along it, with a buffer at each tap. The tree builder had balanced the taps
# against what lies below them (a partition's pin and its view, or a region's
# gates and registers), so each tap keeps its old arrival less one common
# saving, which the tap furthest along the trunk sets: a tap that the trunk
# reaches early gets buffers before it until it is within CLOCK_TRUNK_BAND of
# its share.
set trunk_cell [setting CLOCK_TRUNK_CELL]
set pad_cells [setting CLOCK_TRUNK_PAD_CELLS]
set trunk_band [setting CLOCK_TRUNK_BAND]
set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]

proc late_arrival {pin_name} {
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival]} {
        error "clock trunk: no arrival at $pin_name"
    }
    return $arrival
}

# ---------------------------------------------------------------- The tree builder's way

# Every cell between the pin and the taps, which must be buffers
estimate_parasitics -placement
set taps {}
set old_cells {}
set nets [list $port_net]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match clock_tap_* [$inst getName]]} {
            dict set taps [$inst getName] [late_arrival [$inst getName]/A]
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend old_cells $inst
            lappend nets [[$inst findITerm Y] getNet]
        } else {
            error "clock trunk: [$inst getName] ([[$inst getMaster] getName]) lies between core_clk and the taps"
        }
    }
}
if {[dict size $taps] != 6} {
    error "clock trunk: core_clk reaches [dict size $taps] taps, not six"
}

foreach tap [dict keys $taps] {
    [$block findInst $tap] setDoNotTouch 0
    [[$block findInst $tap] findITerm A] disconnect
}
foreach inst $old_cells {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# ---------------------------------------------------------------- The trunk

# A buffer beside the pin, then repeaters no further apart than
# CLOCK_TRUNK_HOP, with one at each tap that drives the tap and the way on
set trunk_master [[ord::get_db] findMaster $trunk_cell]
if {$trunk_master eq "NULL"} {
    error "clock trunk: no cell $trunk_cell"
}
set trunk_hop [setting CLOCK_TRUNK_HOP]
set trunk_buffers 0

proc trunk_buffer {name x y input} {
    set inst [odb::dbInst_create $::block $::trunk_master $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    incr ::trunk_buffers
    return $net
}

# Repeaters from one point to another, the last one at the far point
proc trunk_line {name input x0 y0 x1 y1} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $::trunk_hop)))}]
    set net $input
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
        set net [trunk_buffer ${name}_$step $x $y $net]
    }
    return $net
}

set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {[microns [$pin_box xMax]] + 2}]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set tap_x {}
foreach tap [dict keys $taps] {
    dict set tap_x $tap [microns [lindex [[[$block findInst $tap] findITerm A] getAvgXY] 1]]
}

set net [trunk_buffer clock_trunk_pin $pin_x $pin_y $port_net]
set structure [open [stage_file reports/7_cts.clock_trunk.rpt] w]
set from [list $pin_x $pin_y]
foreach {tap x} [lsort -real -stride 2 -index 1 $tap_x] {
    set net [trunk_line clock_trunk_$tap $net {*}$from $x $spine_middle]
    [[$block findInst $tap] findITerm A] connect $net
    set from [list $x $spine_middle]
    puts $structure [format "%-22s x %6.1f um" $tap $x]
}
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- Pads

# The common saving is the smallest gain of any tap; each tap then takes
# buffers from CLOCK_TRUNK_PAD_CELLS before its input, one at a time, each
# the cell that brings it nearest its share, while one still brings it nearer
set saving 1e9
dict for {tap old} $taps {
    set saving [expr {min($saving, $old - [late_arrival $tap/A])}]
}
puts $structure [format "saving %.1f ps at SS, the least that any tap gains" $saving]
set pads 0
dict for {tap old} $taps {
    set target [expr {$old - $saving}]
    set before [late_arrival $tap/A]
    set count 0
    while {$target - [late_arrival $tap/A] > $trunk_band} {
        set miss [expr {abs($target - [late_arrival $tap/A])}]
        set pin [get_pins $tap/A]
        set xy [lmap dbu [lrange [[[$block findInst $tap] findITerm A] getAvgXY] 1 2] {microns $dbu}]
        set pad [insert_buffer -buffer_cell [lindex $pad_cells 0] -load_pins $pin -location $xy \
            -buffer_name ${tap}_pad_$count -net_name ${tap}_pad_$count]
        set best [list "" $miss]
        foreach cell $pad_cells {
            replace_cell $pad $cell
            set error [expr {abs($target - [late_arrival $tap/A])}]
            if {$error < [lindex $best 1]} {
                set best [list $cell $error]
            }
        }
        if {[lindex $best 0] eq ""} {
            set inst [$block findInst [get_full_name $pad]]
            set input_net [[$inst findITerm A] getNet]
            set output_net [[$inst findITerm Y] getNet]
            set tap_input [[$block findInst $tap] findITerm A]
            $tap_input disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
            $tap_input connect $input_net
            break
        }
        replace_cell $pad [lindex $best 0]
        incr count
        incr pads
    }
    puts $structure [format "%-22s was %6.1f ps, trunk %6.1f ps, %2d pads, now %6.1f ps (share %6.1f)" $tap $old \
        $before $count [late_arrival $tap/A] $target]
}
foreach tap [dict keys $taps] {
    [$block findInst $tap] setDoNotTouch 1
}
detailed_placement
puts $structure "core_clk: [llength $old_cells] cells of the tree builder's way replaced by a trunk of $trunk_buffers buffers and $pads pads"
close $structure
