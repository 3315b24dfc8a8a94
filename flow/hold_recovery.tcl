# Hold on the extracted wires of the routed layout: hold buffers that no
# endpoint needs are removed, what remains short is repaired, and only the
# nets that changed are routed again

source [file join [file dirname [info script]] common.tcl]

set start [setting HOLD_START]
set stage [setting HOLD_STAGE]
set margin [setting FINAL_HOLD_MARGIN]
set step [setting HOLD_STEP]
if {$step ni {remove repair}} {
    error "hold_recovery: unknown step '$step'"
}

# ---------------------------------------------------------------- Budgets

# The removal step decides on the tables of the analyses and times nothing
# itself. The repair step times the layout that the removal left, on its
# own extraction, and adds what is short; the nets that it adds are timed
# without wires, which errs towards more hold delay.
#
# Each analysis session (flow/hold_budgets.tcl) timed one corner and mode on
# the extracted wires. An endpoint may give up its slack above the margin and
# the guard, at the worst of all four; a buffer goes when its delay at each
# corner fits every endpoint behind it, which is then charged with it. The
# guard covers the slew and load that the driver sees once the buffer is gone.
proc removable_buffers {start margin guard} {
    set budgets {}
    set buffers {}
    set analyses {}
    foreach table [glob -nocomplain [stage_file reports/$start.holds.*.tsv]] {
        regexp {holds\.([a-z_]+)\.tsv$} $table -> analysis
        lappend analyses $analysis
        set file [open $table]
        while {[gets $file line] >= 0} {
            set fields [split $line \t]
            switch [lindex $fields 0] {
                endpoint {
                    lassign $fields - end slack
                    set budget [expr {$slack eq "" ? 1e9 : $slack - $margin - $guard}]
                    if {![dict exists $budgets $end $analysis] || $budget < [dict get $budgets $end $analysis]} {
                        dict set budgets $end $analysis $budget
                    }
                }
                buffer {
                    set ends [lassign $fields - name master delay]
                    dict set buffers $name delay $analysis $delay
                    dict set buffers $name ends $ends
                }
                untimed {
                    dict set buffers [lindex $fields 1] untimed 1
                }
                default {
                    error "hold_recovery: unread line in $table: $line"
                }
            }
        }
        close $file
    }
    set analyses [lsort -unique $analyses]
    if {$analyses ne {ff_func ff_shift ss_func ss_shift}} {
        error "hold_recovery: hold budgets of $analyses, four analyses expected"
    }

    set removable {}
    dict for {name data} $buffers {
        if {[dict exists $data untimed] || [dict size [dict get $data delay]] != 4} {
            continue
        }
        set fits 1
        foreach end [dict get $data ends] {
            foreach analysis $analyses {
                if {![dict exists $budgets $end $analysis]} {
                    continue
                }
                if {[dict get $data delay $analysis] > [dict get $budgets $end $analysis]} {
                    set fits 0
                }
            }
        }
        if {!$fits} {
            continue
        }
        foreach end [dict get $data ends] {
            foreach analysis $analyses {
                if {[dict exists $budgets $end $analysis]} {
                    dict set budgets $end $analysis \
                        [expr {[dict get $budgets $end $analysis] - [dict get $data delay $analysis]}]
                }
            }
        }
        lappend removable $name
    }
    puts [format "hold_recovery: %d of %d hold buffers are not needed by any endpoint" \
        [llength $removable] [dict size $buffers]]
    return $removable
}

# ---------------------------------------------------------------- Timing

define_corners ss ff
foreach lib [setting LIB_FILES] {
    read_liberty -corner ss $lib
}
foreach lib [setting FAST_LIB_FILES] {
    read_liberty -corner ff $lib
}
read_db [stage_file $start.odb]
read_constraints
set_layers
set_routing_layers -clock [setting CLOCK_ROUTING_LAYERS]
if {$step eq "repair"} {
    set spef [stage_file $start.spef]
    time_on_wires [list apply {{spef} {
        read_spef -corner ss $spef
        read_spef -corner ff $spef
    }} $spef]
    report_corners ${stage}_before
}

set block [ord::get_db_block]
file mkdir [stage_file reports]
set changes [open [stage_file reports/$stage.changes.rpt] w]

set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------- Removal

set touched_nets {}
proc touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::touched_nets [$net getName]] < 0} {
        lappend ::touched_nets [$net getName]
    }
}

# The buffer's input and output nets become one; either name may survive.
# An empty list would strip every buffer of the design.
if {$step eq "remove"} {
    set removable [removable_buffers $start $margin [setting HOLD_GUARD]]
    set before [llength [$block getInsts]]
    set buffer_nets {}
    foreach name $removable {
        set inst [$block findInst $name]
        foreach pin {A Y} {
            lappend buffer_nets [[[$inst findITerm $pin] getNet] getName]
        }
        puts $changes "removed $name [[$inst getMaster] getName]"
    }
    if {[llength $removable]} {
        remove_buffers {*}$removable
    }
    set removed [expr {$before - [llength [$block getInsts]]}]
    if {$removed != [llength $removable]} {
        error "hold_recovery: $removed cells went, [llength $removable] hold buffers were chosen"
    }
    foreach net_name $buffer_nets {
        touch [$block findNet $net_name]
    }
    puts [format "hold_recovery: %d hold buffers removed" $removed]
}

# ---------------------------------------------------------------- Repair

if {$step eq "repair"} {
    set before [llength [$block getInsts]]
    repair_hold $margin
    puts [format "hold_recovery: %d hold buffers added" [expr {[llength [$block getInsts]] - $before}]]
}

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

foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
        puts $changes "added [$inst getName] [[$inst getMaster] getName]"
        foreach iterm [$inst getITerms] {
            if {![$iterm isSpecial]} {
                touch [$iterm getNet]
            }
        }
    }
}

# ---------------------------------------------------------------- Route

filler_placement [setting FILL_CELLS]
global_connect
global_route -end_incremental

set rerouted 0
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
    puts $changes "net $name"
}
close $changes
puts [format "hold_recovery: %d nets routed again" $rerouted]

lassign [split [setting ROUTING_LAYERS] -] bottom_layer top_layer
detailed_route -output_drc [stage_file reports/$stage.drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file [stage_file reports/$stage.antenna.rpt]
check_wiring

save_stage $stage
write_def [stage_file $stage.def]
write_verilog [stage_file $stage.v]
report_design_area
