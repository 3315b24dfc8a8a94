# ECO 2 on the routed base top, first session: the snapshot gate's enable
# rebuilt from two spare cells, so that a core reset no longer reloads the
# count snapshot. No cell is added, moved or resized. The nets whose pins
# change lose their wires and are routed in the next session
# (eco2_route.tcl), with every other wire held where it is.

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
set changes [open [stage_file reports/11_eco.changes.rpt] w]

# Instances by their RTL name; synthesis appends the flop's kind
proc find_instance {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco2: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco2: [$inst getName]/$pin is open"
    }
    return $net
}

# ---------------------------------------------------------------- Old enable

# Release 1.3's enable is (~request & ~acknowledge) | core_reset: an AO21
# whose A inputs are the two flops' QN and whose B input is the reset. The
# tree builder copies the gate at column taps, and repair may copy the AO21,
# so each snapshot gate is traced back through buffers to its AO21.
set gate [find_instance u_register_sync.u_snapshot_gate.u_icg]
set request [find_instance {u_register_sync.count_request$_DFF_P_}]
set acknowledge [find_instance {u_register_sync.u_count_acknowledge_sync.second_stage$_DFF_P_}]
set request_n [pin_net $request QN]
set acknowledge_n [pin_net $acknowledge QN]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco2: [$net getName] has no driver"
}

set old_enables {}
set reset ""
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]
            || ![string match *u_snapshot_gate*u_icg* [string map {\\ ""} [$inst getName]]]} {
        continue
    }
    set driver [driver_of [pin_net $inst ENA]]
    while {[string match BUF* [[$driver getMaster] getName]]} {
        set driver [driver_of [pin_net $driver A]]
    }
    if {![string match AO21x* [[$driver getMaster] getName]]} {
        error "eco2: [$inst getName] is enabled from [$driver getName], no AO21"
    }
    set inputs [list [[pin_net $driver A1] getName] [[pin_net $driver A2] getName]]
    if {[lsort $inputs] ne [lsort [list [$request_n getName] [$acknowledge_n getName]]]} {
        error "eco2: [$driver getName]'s A inputs are $inputs, not the request's and acknowledge's QN"
    }
    set output [pin_net $driver Y]
    if {[lsearch -exact $old_enables $output] < 0} {
        lappend old_enables $output
        puts $changes "old enable [$output getName] from [$driver getName] [[$driver getMaster] getName]"
    }
    if {$reset eq ""} {
        set reset [pin_net $driver B]
    }
    puts $changes "snapshot gate [$inst getName]"
}
puts $changes "request_n [$request_n getName], acknowledge_n [$acknowledge_n getName], reset [$reset getName]"

# ---------------------------------------------------------------- Spares

# The group nearest the request and acknowledge flops with a NAND2 and a NOR2
# whose inputs are still on the group's tie net. The flops' QN outputs are
# SDFHx1 drivers, which a wire of 70 um to a group beside the gate took past
# the slew limit; the NOR2 drives the long wire to the gate better.
lassign [$request getLocation] request_x request_y
lassign [$acknowledge getLocation] acknowledge_x acknowledge_y
proc unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![string match spare_*_low [[$iterm getNet] getName]]} {
            return 0
        }
    }
    return 1
}
set best ""
set best_distance 1e30
foreach inst [$block getInsts] {
    if {![regexp {^(spare_.*)_nand2x1_\d+$} [$inst getName] -> group] || ![unused $inst]} {
        continue
    }
    set partner ""
    foreach index {0 1} {
        set candidate [$block findInst ${group}_nor2x1_$index]
        if {$candidate ne "NULL" && [unused $candidate]} {
            set partner $candidate
            break
        }
    }
    if {$partner eq ""} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $request_x) + abs($y - $request_y) + abs($x - $acknowledge_x) + abs($y - $acknowledge_y)}]
    if {$distance < $best_distance} {
        set best [list $inst $partner]
        set best_distance $distance
    }
}
if {$best eq ""} {
    error "eco2: no spare group has a free NAND2 and NOR2"
}
lassign $best nand nor
lassign [$nand getLocation] nand_x nand_y
lassign [$gate getLocation] gate_x gate_y
puts $changes [format "spares [$nand getName] and [$nor getName], %.1f um from the two flops together, %.1f um from the gate" \
    [microns $best_distance] [microns [expr {abs($nand_x - $gate_x) + abs($nand_y - $gate_y)}]]]

# ---------------------------------------------------------------- Edits

# New enable: ~(~(~request & ~acknowledge) | core_reset)
set tie [pin_net $nand A]
set touched [list $request_n $acknowledge_n $reset $tie {*}$old_enables]
set load_n [odb::dbNet_create $block eco2_snapshot_load_n]
set enable [odb::dbNet_create $block eco2_snapshot_enable]
lappend touched $load_n $enable

# The two spares become logic; the tie net is held again after the edits
foreach object [list $nand $nor $tie] {
    $object setDoNotTouch 0
}

foreach {inst pin net} [list $nand A $request_n $nand B $acknowledge_n $nand Y $load_n \
        $nor A $load_n $nor B $reset $nor Y $enable] {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    puts $changes "connect [$inst getName]/$pin [$net getName]"
}
# Every load of the old enables moves to the new one: the gates themselves
# and the buffers that carry the enable to the gates' copies
foreach old_enable $old_enables {
    foreach iterm [$old_enable getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        $iterm connect $enable
        puts $changes "connect [$inst getName]/$pin [$enable getName]"
    }
}
$tie setDoNotTouch 1

# ---------------------------------------------------------------- Hand over

set names [open [stage_file 11_eco.nets] w]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $names [$net getName]
    puts $changes "net [$net getName]"
}
close $names
close $changes
puts [format "eco2: %d nets touched" [llength $touched]]

write_def [stage_file 11_eco_edit.def]
