# Threshold recovery on the routed database: SLVT cells with setup slack to
# spare go back to LVT

source [file join [file dirname [info script]] common.tcl]

# Setup at SS alone, as sign-off reads it. A swap to LVT only slows a data
# cell, so hold at FF can only gain; the timing stage after reads it.
set start [setting RECOVERY_START]
set stage [setting RECOVERY_STAGE]
open_routed_corner $start ss

# The LVT and SLVT layouts differ only in their implant layers, so a swap
# needs no new placement or routing. Where RECOVERY_KEEP_CLOCK is 1, cells
# that drive a clock (the tree's buffers and the clock gates) are left alone,
# so the tree keeps the latency and skew it was built with; without it the
# clock gates are swapped like data cells, as in release 1.2.
set setup_floor [expr {[setting SETUP_MARGIN] + [setting RECOVERY_GUARD]}]
set worst_floor [expr {min($setup_floor, [sta::worst_slack -max])}]
set hold_floor [sta::worst_slack -min]

proc output_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Logic cells only: fill, decap and taps have no output
proc slvt_count {} {
    set count 0
    set logic 0
    foreach cell [get_cells *] {
        if {[llength [get_pins -of_objects $cell -filter "direction==output"]] == 0} {
            continue
        }
        incr logic
        if {[string match *_SL [get_property $cell ref_name]]} {
            incr count
        }
    }
    return [list $count $logic]
}
lassign [slvt_count] slvt_before logic_cells

proc drives_clock {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}
set keep_clock [expr {[info exists ::env(RECOVERY_KEEP_CLOCK)] && $::env(RECOVERY_KEEP_CLOCK) eq "1"}]

# Candidates, most slack first
set candidates {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_SL $master] || ($keep_clock && [drives_clock $cell])} {
        continue
    }
    set lvt [string range $master 0 end-2]L
    if {[llength [get_lib_cells -quiet */$lvt]] == 0} {
        continue
    }
    set slack [output_slack $cell]
    if {$slack < 1e29 && $slack > $setup_floor} {
        lappend candidates [list $cell $master $slack]
    }
}
set candidates [lsort -real -decreasing -index 2 $candidates]
puts [format "threshold recovery: %d SLVT cells, %d with more than %.1f ps of setup slack" \
    $slvt_before [llength $candidates] $setup_floor]

# Swap one cell at a time, and keep the swap only while every path through
# it still has the margin, the worst slacks hold their floors and no slew
# or load limit is broken that was met before
proc limit_slack {} {
    return [list [sta::max_slew_check_slack] [sta::max_capacitance_check_slack]]
}
lassign [limit_slack] slew_floor cap_floor
set slew_floor [expr {min($slew_floor, 0)}]
set cap_floor [expr {min($cap_floor, 0)}]

set swapped 0
foreach candidate $candidates {
    lassign $candidate cell master slack
    set lvt [string range $master 0 end-2]L
    replace_cell $cell $lvt
    lassign [limit_slack] slew cap
    if {[output_slack $cell] < $setup_floor || [sta::worst_slack -max] < $worst_floor
        || [sta::worst_slack -min] < $hold_floor || $slew < $slew_floor || $cap < $cap_floor} {
        replace_cell $cell $master
    } else {
        incr swapped
    }
}
puts [format "threshold recovery: %d cells swapped to LVT" $swapped]

lassign [slvt_count] slvt_after
puts [format "threshold recovery: SLVT %d of %d logic cells before (%.1f%%), %d after (%.1f%%)" \
    $slvt_before $logic_cells [expr {100.0 * $slvt_before / $logic_cells}] \
    $slvt_after [expr {100.0 * $slvt_after / $logic_cells}]]

save_stage $stage
write_def [stage_file $stage.def]
write_verilog [stage_file $stage.v]
file copy -force [stage_file $start.spef] [stage_file $stage.spef]
file mtime [stage_file $stage.spef] [clock seconds]
puts [format "$stage at SS: worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [stage_file reports/$stage.limits.rpt]
