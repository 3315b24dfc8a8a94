# Instances and signal connections of a routed database, for scripts/breakdown.py

source [file join [file dirname [info script]] .. flow common.tcl]

read_db [setting BREAKDOWN_DB]
set block [ord::get_db_block]

# Names as sign-off's power table writes them, without escapes
proc plain {name} {
    return [string map {\\ {}} $name]
}

set cells [open [setting BREAKDOWN_CELLS] w]
puts $cells "instance\tmaster\ttype\tstatus"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $cells [join [list [plain [$inst getName]] [$master getName] [$master getType] [$inst getPlacementStatus]] \t]
}
close $cells

# One row a net: its drivers and its loads, as instance/pin or port:name
set nets [open [setting BREAKDOWN_NETS] w]
puts $nets "net\tdrivers\tloads"
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set drivers {}
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers port:[plain [$bterm getName]]
        } else {
            lappend loads port:[plain [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        set pin [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            lappend drivers $pin
        } elseif {[$iterm isInputSignal]} {
            lappend loads $pin
        }
    }
    puts $nets [join [list [plain [$net getName]] [join $drivers " "] [join $loads " "]] \t]
    incr count
}
close $nets
puts "breakdown_cells: [llength [$block getInsts]] instances, $count signal nets of [$block getName]"
