# ECO on the routed top: the changed registers' cones from the patched
# netlist, placed beside the logic they join, and only the touched nets
# routed again. Unchanged cells keep their places.

source [file join [file dirname [info script]] .. common.tcl]

define_corners ss ff
foreach lib [setting LIB_FILES] {
    read_liberty -corner ss $lib
}
foreach lib [setting FAST_LIB_FILES] {
    read_liberty -corner ff $lib
}
read_db [setting ECO_START]
read_constraints
set_layers
set_routing_layers -clock [setting CLOCK_ROUTING_LAYERS]

set block [ord::get_db_block]
file mkdir [stage_file reports]
set report_file [open [stage_file reports/11_eco.changes.rpt] w]

# ---------------------------------------------------------------- Start

set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Fillers make room for the new cells and are laid again after placement
remove_fillers
global_route -start_incremental

# Registers by their RTL name: synthesis appends the flop's kind, and the
# database escapes the brackets of bus bits
set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] "" name
    if {[dict exists $registers $name]} {
        error "eco: two registers named $name"
    }
    dict set registers $name $inst
}

# ---------------------------------------------------------------- Edits

set eco_cells {}
set touched_nets {}
set removed_cells {}

proc touch {net} {
    if {[lsearch -exact $::touched_nets [$net getName]] < 0} {
        lappend ::touched_nets [$net getName]
    }
}

proc register_pin {name pin} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name in the layout"
    }
    set iterm [[dict get $::registers $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: register $name has no pin $pin"
    }
    return $iterm
}

# The net that a cone's leaf names. An input port is taken behind its port
# buffer, so that the port keeps the load that its budget was made for.
proc leaf_net {kind args} {
    switch $kind {
        net {
            set name [lindex $args 0]
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
            }
            return $net
        }
        register {
            set net [[register_pin {*}$args] getNet]
            if {$net eq "NULL"} {
                error "eco: register pin [join $args /] drives no net"
            }
            return $net
        }
        port {
            set bterm [$::block findBTerm [lindex $args 0]]
            if {$bterm eq "NULL"} {
                error "eco: no port [lindex $args 0]"
            }
            set net [$bterm getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} {
                    return [[$buffer findITerm Y] getNet]
                }
            }
            return $net
        }
        default {
            error "eco: leaves of kind $kind are not handled"
        }
    }
}

proc eco_add_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    lappend ::eco_cells $inst
}

proc eco_connect {name pin kind args} {
    set inst [$::block findInst $name]
    set net [leaf_net $kind {*}$args]
    [$inst findITerm $pin] connect $net
    touch $net
}

# A changed register's input moves to the new cone's net
proc eco_move_input {name pin kind args} {
    set iterm [register_pin $name $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    set net [leaf_net $kind {*}$args]
    $iterm connect $net
    touch $net
    lappend ::old_nets [$old_net getName]
    puts $::report_file "moved $name/$pin from [$old_net getName] to [$net getName]"
}

proc eco_drive_port {args} {
    error "eco: output ports are not changed by this ECO"
}

set old_nets {}
source [setting ECO_EDITS]
puts [format "eco: %d cells added, %d registers moved to new cones" [llength $eco_cells] [llength $old_nets]]

# ---------------------------------------------------------------- Sweep

# Cells whose outputs no longer reach anything, and nets with no pins left,
# starting at the nets that the moved inputs left
proc has_loads {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set queue $old_nets
while {[llength $queue] > 0} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [has_loads $net]} {
        continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [$driver findITerm CLK] ne "NULL" || [[$driver getMaster] getType] eq "BLOCK"} {
        continue
    }
    set dead 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
            set dead 0
        }
    }
    if {!$dead} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend removed_cells [$driver getName]
    puts $report_file "removed [$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        set input_net [$block findNet $input]
        if {$input_net ne "NULL"} {
            touch $input_net
            lappend queue $input
        }
    }
}
puts [format "eco: %d cells swept" [llength $removed_cells]]

# ---------------------------------------------------------------- Place

# A new cell goes to the middle of the cells that it drives, so that the
# cone sits beside the register it joins and only a wire from a far leaf
# crosses the die. Cells that drive other new cells follow them, round by
# round back from the register.
proc load_centre {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![$other isInputSignal]} {
                continue
            }
            if {[lsearch -exact $::eco_cells $other_inst] >= 0 && [lsearch -exact $placed $other_inst] < 0} {
                return {}
            }
            lassign [$other_inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set placed {}
while {[llength $placed] < [llength $eco_cells]} {
    set progress 0
    foreach inst $eco_cells {
        if {[lsearch -exact $placed $inst] >= 0} {
            continue
        }
        set centre [load_centre $inst $placed]
        if {$centre eq {}} {
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
        lappend placed $inst
        set progress 1
    }
    if {!$progress} {
        error "eco: new cells that drive no placed cell"
    }
}

# Only new cells move in legalization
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

# ---------------------------------------------------------------- Repair

# Repair acts on the touched nets and new cells alone: every other net and
# cell is held. Wires are estimated from the placement here; the routed
# result is timed on its extraction in the stages after.
set_dont_touch [get_nets *]
set_dont_touch [get_cells *]
foreach name $touched_nets {
    unset_dont_touch [get_nets $name]
}
set eco_names {}
foreach inst $eco_cells {
    lappend eco_names [$inst getName]
    unset_dont_touch [get_cells [$inst getName]]
}

set cells_before [llength [$block getInsts]]
time_on_wires {estimate_parasitics -placement}
repair_design -slew_margin [setting SLEW_MARGIN] -cap_margin [setting SLEW_MARGIN]
repair_timing -setup -setup_margin [setting SETUP_MARGIN]
repair_timing -hold -hold_margin [setting HOLD_MARGIN]
set repair_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts [format "eco: repair added %d cells" $repair_cells]

# Held nets would keep the fillers off the supply nets
unset_dont_touch [get_nets *]
unset_dont_touch [get_cells *]

lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED
check_placement -verbose

# Repair buffers are new cells and their nets touched nets
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]] && [lsearch -exact $eco_names [$inst getName]] < 0} {
        lappend eco_names [$inst getName]
        puts $report_file "repair [$inst getName] [[$inst getMaster] getName]"
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                touch [$iterm getNet]
            }
        }
    }
}

# ---------------------------------------------------------------- Route

# Fillers again, then the touched nets lose their old wires and are routed
# afresh; every other wire stays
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
    puts $report_file "net $name"
}
puts [format "eco: %d nets touched" $rerouted]

lassign [split [setting ROUTING_LAYERS] -] bottom_layer top_layer
detailed_route -output_drc [stage_file reports/11_eco.drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file [stage_file reports/11_eco.antenna.rpt]

puts $report_file [format "cells added %d, swept %d, repair %d, nets touched %d" \
    [llength $eco_cells] [llength $removed_cells] $repair_cells $rerouted]
close $report_file

save_stage 11_eco
write_def [stage_file 11_eco.def]
write_verilog [stage_file 11_eco.v]
report_design_area
