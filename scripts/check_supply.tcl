# Supply connections of a layout stage: every supply pin on its net, and both grids in one piece.
# Prints PASS or FAIL for each item and exits 1 on any FAIL.

source [file join [file dirname [info script]] .. flow common.tcl]

set failures 0
proc verdict {item ok detail} {
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

read_libraries
read_db [stage_file [setting CHECK_STAGE].odb]
set block [ord::get_db_block]

# ---------------------------------------------------------------- Supply nets

set supplies {VDD POWER VSS GROUND}
dict for {name type} $supplies {
    set net [$block findNet $name]
    verdict net_$name [expr {$net ne "NULL" && [$net getSigType] eq $type && [$net isSpecial]}] \
        [expr {$net eq "NULL" ? "no net $name" : "$name is a special [$net getSigType] net"}]
}

# ---------------------------------------------------------------- Pins

# The stage's own global_connect must have left every power pin on VDD and
# every ground pin on VSS; nothing is connected here.
set open {}
set wrong {}
set pin_count 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr pin_count
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        set net [$iterm getNet]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$net eq "NULL"} {
            lappend open $pin
        } elseif {[$net getName] ne $wanted} {
            lappend wrong "$pin on [$net getName]"
        }
    }
}
verdict supply_pins_connected [expr {[llength $open] == 0 && $pin_count > 0}] \
    [expr {[llength $open] ? "[llength $open] of $pin_count supply pins on no net: [lrange $open 0 4]" : "$pin_count supply pins, each on a net"}]
verdict supply_pins_nets [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] supply pins on the wrong net: [lrange $wrong 0 4]" : "power pins on VDD, ground pins on VSS"}]

# ---------------------------------------------------------------- Grid

# Global placement leaves the cells off the rows and so off the rails. They
# are legalized in this session only, which the stage's database never sees,
# and the grid is then checked with every cell, tap and macro on it.
set legal [expr {![catch {detailed_placement} message]}]
verdict legalized $legal [expr {$legal ? "cells legalized for the grid check" : "legalization failed: $message"}]

foreach net {VDD VSS} {
    set report [stage_file reports/[setting CHECK_STAGE].grid_$net.rpt]
    file mkdir [file dirname $report]
    file delete -force $report
    set ok [expr {$legal && ![catch {check_power_grid -net $net -error_file $report} message]}]
    verdict grid_$net $ok [expr {$ok ? "every shape of $net is connected" : "check_power_grid on $net fails ($message), see $report"}]
}

puts [expr {$failures ? "check_supply: $failures FAIL" : "check_supply: all PASS"}]
exit [expr {$failures ? 1 : 0}]
