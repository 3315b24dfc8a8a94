# Copy of a stage database with one supply fault (SPOIL), for the supply check's test

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_libraries
read_db [stage_file [setting CHECK_STAGE].odb]
set block [ord::get_db_block]
set spoil [setting SPOIL]

proc first_cell {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "spoil_supply: no scan flop"
}

proc supply_iterm {inst type} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq $type} {
            return $iterm
        }
    }
    error "spoil_supply: [$inst getName] has no $type pin"
}

switch $spoil {
    open_pin {
        # A flop's VDD pin left off its net
        set inst [first_cell]
        [supply_iterm $inst POWER] disconnect
        puts "spoil_supply: [$inst getName] VDD pin on no net"
    }
    wrong_net {
        # A flop's VSS pin on VDD
        set inst [first_cell]
        set iterm [supply_iterm $inst GROUND]
        $iterm disconnect
        $iterm connect [$block findNet VDD]
        puts "spoil_supply: [$inst getName] VSS pin on VDD"
    }
    grid {
        # One VDD rail on M2 loses every via, so it floats with its cells
        set net [$block findNet VDD]
        set rail ""
        set vias {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    lappend vias $box
                } elseif {$rail eq "" && [[$box getTechLayer] getName] eq "M2"} {
                    set rail $box
                }
            }
        }
        if {$rail eq ""} {
            error "spoil_supply: no VDD rail on M2"
        }
        set removed 0
        foreach via $vias {
            if {[$via yMin] < [$rail yMax] && [$via yMax] > [$rail yMin]} {
                odb::dbSBox_destroy $via
                incr removed
            }
        }
        puts "spoil_supply: $removed vias of the VDD rail at y [microns [$rail yMin]] um removed"
    }
    default {
        error "spoil_supply: unknown fault $spoil"
    }
}

file mkdir [setting SPOILED_DIR]
write_db [file join [setting SPOILED_DIR] [setting CHECK_STAGE].odb]
