# Shared by the layout stages: settings, libraries and checkpoints

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flow: $name is not set"
    }
    return $::env($name)
}

proc stage_file {name} {
    return [file join [setting STAGE_DIR] $name]
}

proc read_libraries {} {
    foreach lib [setting LIB_FILES] {
        read_liberty $lib
    }
}

proc read_constraints {} {
    set_dont_use [setting DONT_USE]
    read_sdc [setting SDC]
    source [file join [setting PLATFORM_DIR] setRC.tcl]
}

proc set_layers {} {
    set_routing_layers -signal [setting ROUTING_LAYERS] -clock [setting ROUTING_LAYERS]
}

# A stage starts from the database that the stage before it saved
proc open_stage {previous} {
    read_libraries
    read_db [stage_file $previous.odb]
    layout_settings
    read_constraints
    set_layers
}

# Timing and repair after the clock tree see two corners: setup at SS, hold at
# SS and FF. The key macro's one typical view stands in both lists.
proc open_stage_corners {previous} {
    define_corners ss ff
    foreach lib [setting LIB_FILES] {
        read_liberty -corner ss $lib
    }
    foreach lib [setting FAST_LIB_FILES] {
        read_liberty -corner ff $lib
    }
    read_db [stage_file $previous.odb]
    layout_settings
    read_constraints
    set_layers
}

# Behind the tree, port budgets count from the register nearest the mean
# clock arrival, which is picked when the SDC is read: read it again once the
# wires are known. Output loads that the SDC sets are timed right only after
# the wires are read once more.
proc time_on_wires {wires} {
    set ::clock_tree_built 1
    {*}$wires
    read_sdc [setting SDC]
    {*}$wires
}

# Slew, load and fanout with a margin for the wires to come. The scan enable
# is held by case analysis in every mode, which leaves its tree without
# wires or slews, so it is repaired with the port free and the SDC read
# again after.
proc repair_limits {wires} {
    unset_case_analysis [get_ports [setting SCAN_ENABLE]]
    {*}$wires
    repair_design -case_ports -slew_margin [setting SLEW_MARGIN] -cap_margin [setting SLEW_MARGIN]
    time_on_wires $wires
}

# Hold repair to a margin. The router's own repair may also pad endpoints
# that meet the margin narrowly; where HOLD_PADDING is off, the hooks of the
# tools (FLOW_HOOKS) give a repair that adds delay only where the margin is
# missed. Where HOLD_BUFFER_CELLS is set, hold repair inserts those cells
# alone (delay buffers that the platform bars from every other step), and
# every other buffer is kept from it for that step.
proc repair_hold_step {margin} {
    repair_timing -hold -hold_margin $margin
}

proc repair_hold {margin} {
    if {![info exists ::env(HOLD_BUFFER_CELLS)] || $::env(HOLD_BUFFER_CELLS) eq ""} {
        repair_hold_step $margin
        return
    }
    set hold_cells [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
    set others {}
    foreach cell [get_lib_cells */BUF*] {
        set barred 0
        foreach pattern [setting DONT_USE] {
            if {[string match $pattern [get_name $cell]]} {
                set barred 1
            }
        }
        if {!$barred} {
            lappend others $cell
        }
    }
    set_dont_use $others
    unset_dont_use $hold_cells
    repair_hold_step $margin
    set_dont_use $hold_cells
    unset_dont_use $others
}

# Settings of the router that a stage keeps in its database; none unless
# the hooks of the tools give them
proc layout_settings {} {
}

if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

proc save_stage {stage} {
    write_db [stage_file $stage.odb]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc report_timing_summary {stage} {
    set report [stage_file reports/$stage.timing.rpt]
    file mkdir [file dirname $report]
    report_worst_slack -max > $report
    report_worst_slack -min >> $report
    report_tns >> $report
    report_checks -path_delay max -group_path_count 5 -format end >> $report
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
    puts [format "%s: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $stage \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# Setup at SS, hold at SS and FF, with the worst hold paths of each
proc report_corners {stage} {
    set report [stage_file reports/$stage.corners.rpt]
    file mkdir [file dirname $report]
    set line [format "%s: setup at SS %.1f ps (TNS %.1f ps), hold at SS %.1f ps (TNS %.1f ps), at FF %.1f ps (TNS %.1f ps)" \
        $stage [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
        [sta::worst_slack -min -corner ss] [sta::total_negative_slack -min -corner ss] \
        [sta::worst_slack -min -corner ff] [sta::total_negative_slack -min -corner ff]]
    set file [open $report w]
    puts $file $line
    close $file
    foreach corner {ss ff} {
        report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $report
        report_checks -path_delay min -scenes $corner -group_path_count 2 -fields {slew cap} -digits 1 >> $report
    }
    puts $line
}

# A routed stage timed as sign-off times it: one corner a session, the SPEF
# read before the constraints, so that each port budget counts from the
# register nearest that corner's mean clock arrival. With two corners loaded
# the reference register is the one nearest the mean at both, and input
# paths read up to 3 ps apart from sign-off's.
proc open_routed_corner {stage corner} {
    define_corners $corner
    set libraries [expr {$corner eq "ff" ? "FAST_LIB_FILES" : "LIB_FILES"}]
    foreach lib [setting $libraries] {
        read_liberty -corner $corner $lib
    }
    read_db [stage_file $stage.odb]
    set_dont_use [setting DONT_USE]
    source [file join [setting PLATFORM_DIR] setRC.tcl]
    set_layers
    read_spef [stage_file $stage.spef]
    set ::clock_tree_built 1
    read_sdc [setting SDC]
    read_spef [stage_file $stage.spef]
}

# The 20 worst setup and hold endpoints of the one corner loaded, one line
# each, to set beside sign-off's
proc report_endpoints {stage corner} {
    set file [open [stage_file reports/$stage.$corner.endpoints.rpt] w]
    foreach delay {max min} {
        set ends [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
        foreach end [lrange $ends 0 19] {
            puts $file [format "%s %s %.2f %s" [expr {$delay eq "max" ? "setup" : "hold"}] $corner \
                [get_property $end slack] [get_full_name [get_property $end endpoint]]]
        }
    }
    close $file
    puts [format "%s at %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $stage [string toupper $corner] \
        [sta::worst_slack -max] [sta::worst_slack -min]]
}
