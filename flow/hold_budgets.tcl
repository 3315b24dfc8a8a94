# Hold slack of the endpoints behind each hold buffer of a routed stage, and
# each buffer's delay, at one corner on the extracted wires

source [file join [file dirname [info script]] common.tcl]

set stage [setting HOLD_START]
set corner [setting HOLD_CORNER]
set mode [setting SIGNOFF_MODE]
open_routed_corner $stage $corner

proc ps {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return [format %.2f $value]
}

# Cell delay of the fastest edge through a buffer, which is what leaves
# every path through it once the buffer goes
proc buffer_delay {inst} {
    set delays {}
    foreach edge {rise fall} {
        set in [ps [get_property [get_pins $inst/A] arrival_min_$edge]]
        set out [ps [get_property [get_pins $inst/Y] arrival_min_$edge]]
        if {$in eq "" || $out eq ""} {
            return ""
        }
        lappend delays [expr {$out - $in}]
    }
    return [tcl::mathfunc::max {*}$delays]
}

file mkdir [stage_file reports]
set table [open [stage_file reports/$stage.holds.${corner}_$mode.tsv] w]
set endpoints {}
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    set name [$inst getName]
    set delay [buffer_delay $name]
    set ends {}
    foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] {
        set end [get_full_name $pin]
        lappend ends $end
        if {![dict exists $endpoints $end]} {
            dict set endpoints $end [ps [get_property $pin slack_min]]
        }
    }
    if {$delay eq "" || ![llength $ends]} {
        puts $table [join [list untimed $name] \t]
        continue
    }
    puts $table [join [list buffer $name [[$inst getMaster] getName] $delay {*}$ends] \t]
    incr buffers
}
dict for {end slack} $endpoints {
    puts $table [join [list endpoint $end $slack] \t]
}
close $table
puts [format "hold_budgets: %d hold buffers before %d endpoints at %s in the %s mode" $buffers \
    [dict size $endpoints] [string toupper $corner] $mode]
