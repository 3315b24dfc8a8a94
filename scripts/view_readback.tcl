# Read-back of a timing view: the wrapper timed with the level as its view or as its routed layout

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "view_readback: $name is not set"
    }
    return $::env($name)
}

set side [setting READBACK_SIDE]
foreach lib [setting LIB_FILES] {
    read_liberty $lib
}
if {$side eq "view"} {
    read_liberty [setting VIEW_LIB]
    read_verilog [setting WRAPPER]
} else {
    read_verilog [setting BLOCK_NETLIST]
    read_verilog [setting WRAPPER]
}
link_design readback_wrapper

# The level's SPEF as written for the wrapper, whose port nets reach the
# wrapper's registers. Read with -path onto the block instead, a port net
# has no driver inside the level, and timers differ on what they do with
# it: one lumps its capacitance onto the register's net, another leaves it
# off, and the top's read-back then differed between them by up to 19 ps.
if {$side eq "layout"} {
    read_spef [setting WRAPPER_SPEF]
}
read_sdc [setting WRAPPER_SDC]

# Each port of the table: for an input the latest (setup) and earliest (hold)
# time its launching register may switch, for an output the arrival at its
# capturing register. Those stand outside the level, so they compare the
# view's arcs with the layout's paths on like terms.
set report [open [setting READBACK_REPORT] w]
set table [open [setting PORT_TABLE]]
set ports 0
while {[gets $table line] >= 0} {
    lassign $line port direction clock edge register period
    set through [get_pins u_block/$port]
    foreach delay {max min} check {setup hold} {
        set ends [find_timing_paths -through $through -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        set value none
        if {[llength $ends] > 0} {
            set end [lindex $ends 0]
            set slack [get_property $end slack]
            if {$direction eq "input"} {
                set start [get_full_name [get_property $end startpoint]]
                if {![string match $register/* $start]} {
                    error "view_readback: the $check path through $port starts at $start, not at $register"
                }
                # The later edge of the register's output for setup, the earlier for hold
                set pin [get_pins $register/QN]
                set rise [get_property $pin arrival_${delay}_rise]
                set fall [get_property $pin arrival_${delay}_fall]
                set launch [expr {$delay eq "max" ? max($rise, $fall) : min($rise, $fall)}]
                set value [expr {$delay eq "max" ? $launch + $slack : $launch - $slack}]
            } else {
                # OpenSTA keeps the arrival on the path's last point
                if {[catch {get_property $end arrival} value]} {
                    set value [get_property [lindex [get_property $end points] end] arrival]
                }
            }
            set value [format %.3f $value]
        }
        puts $report "port $port ${check}_$direction $value"
    }
    incr ports
}
close $table
puts $report "timed $ports"
close $report
puts "view_readback: $side side, $ports ports timed"
