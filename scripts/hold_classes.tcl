# Hold buffers of a routed database by the class of the endpoints they serve

source [file join [file dirname [info script]] .. flow common.tcl]

# The database alone, or a routed stage timed at one corner on its extracted
# wires, which gives each endpoint's hold slack (HOLD_ENDPOINTS)
set timed [expr {[info exists ::env(HOLD_CORNER)] && $::env(HOLD_CORNER) ne ""}]
if {$timed} {
    open_routed_corner [setting HOLD_STAGE] [setting HOLD_CORNER]
} else {
    read_db [setting HOLD_DB]
}
set block [ord::get_db_block]
set own [$block getName]

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Timing endpoints behind a net: register and partition inputs and ports,
# through buffers and logic
proc sinks_behind {net} {
    set found {}
    set nets [list $net]
    set seen [dict create $net 1]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            lappend found [list port [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_flop $inst] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
                lappend found [list pin $iterm]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [$output getNet]]} {
                    dict set seen [$output getNet] 1
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# The driver of a net, back through buffers
proc driver_behind {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list none {}]
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return [list pin $driver]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list none {}]
}

proc class_of {kind object} {
    if {$kind eq "port"} {
        return "output port"
    }
    set inst [$object getInst]
    set name [$inst getName]
    set pin [[$object getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        if {[[$inst getMaster] getName] ne "score_partition"} {
            return "key macro inputs"
        }
        if {[string match scan_* $pin]} {
            return "scan, into a partition"
        }
        return "partition inputs"
    }
    if {[is_flop $inst] && $pin eq "SI"} {
        lassign [driver_behind [$object getNet]] from source
        if {$from eq "port"} {
            return "scan, from a scan_in port"
        }
        if {$from eq "pin" && [[[$source getInst] getMaster] getName] eq "score_partition"} {
            return "scan, out of a partition"
        }
        if {$from eq "pin" && [is_flop [$source getInst]]} {
            set leaf [[[$source getInst] findITerm CLK] getNet]
            if {$leaf eq [[$inst findITerm CLK] getNet]} {
                return "scan, within a clock leaf"
            }
            return "scan, between clock leaves"
        }
        return "scan, other"
    }
    if {[string match u_register_sync.* $name] || [string match *first_stage* $name]
        || [string match u_reset_sync.* $name]} {
        return "crossings and synchronizers"
    }
    if {[string match u_ahb_regs.* $name]} {
        return "register file"
    }
    lassign [driver_behind [$object getNet]] from source
    if {$from eq "pin" && [[[$source getInst] getMaster] isBlock]} {
        if {[[[$source getInst] getMaster] getName] ne "score_partition"} {
            return "key macro outputs"
        }
        return "partition outputs"
    }
    if {$from eq "port"} {
        return "input ports"
    }
    set unit [lindex [split $name .] 0]
    if {![string match u_* $unit]} {
        set unit $::own
    }
    if {$from eq "pin" && [is_flop [$source getInst]]} {
        return "register copy, $unit"
    }
    return "register through logic, $unit"
}

# Each hold buffer counts once, for the class of the first endpoint it serves;
# endpoints count once each
set buffers {}
set endpoints {}
set served {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] || ![is_buffer $inst]} {
        continue
    }
    set sinks [sinks_behind [[$inst findITerm Y] getNet]]
    if {![llength $sinks]} {
        error "hold classes: [$inst getName] drives nothing"
    }
    lassign [lindex $sinks 0] kind object
    set class [class_of $kind $object]
    dict incr buffers $class
    foreach sink $sinks {
        lassign $sink kind object
        set key [expr {$kind eq "port" ? $object : "[[$object getInst] getName]/[[$object getMTerm] getName]"}]
        dict set endpoints $key [class_of $kind $object]
        lappend served [list [$inst getName] $class $kind $key]
    }
}

set by_class {}
dict for {endpoint class} $endpoints {
    dict incr by_class $class
}
set report [open [setting HOLD_REPORT] w]
puts $report [format "%-44s %8s %10s" class buffers endpoints]
set total_buffers 0
set total_endpoints 0
foreach class [lsort [dict keys [dict merge $buffers $by_class]]] {
    set count [expr {[dict exists $buffers $class] ? [dict get $buffers $class] : 0}]
    set ends [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : 0}]
    puts $report [format "%-44s %8d %10d" $class $count $ends]
    incr total_buffers $count
    incr total_endpoints $ends
}
puts $report [format "%-44s %8d %10d" total $total_buffers $total_endpoints]
close $report
puts "hold classes: $total_buffers hold buffers before $total_endpoints endpoints"

# Each buffer and endpoint it serves, with the endpoint's worst hold slack
# at the corner loaded
if {[info exists ::env(HOLD_ENDPOINTS)] && $::env(HOLD_ENDPOINTS) ne ""} {
    if {!$timed} {
        error "hold classes: HOLD_ENDPOINTS needs HOLD_CORNER and HOLD_STAGE"
    }
    set table [open [setting HOLD_ENDPOINTS] w]
    puts $table "buffer\tclass\tendpoint\tslack_ps"
    foreach row $served {
        lassign $row buffer class kind key
        set object [expr {$kind eq "port" ? [get_ports $key] : [get_pins $key]}]
        puts $table [join [list [string map {\\ {}} $buffer] $class [string map {\\ {}} $key] \
            [get_property $object slack_min]] \t]
    }
    close $table
    puts "hold classes: [llength $served] buffer and endpoint pairs, timed at [string toupper [setting HOLD_CORNER]] in the [setting SIGNOFF_MODE] mode"
}
