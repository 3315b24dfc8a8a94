# ECO 2, second session: the touched nets routed with every other wire held.
# The router moves wires already in place to make way for new ones, so each
# net that the ECO does not touch becomes a special net for this session,
# its wires special wires that no step routes again. The session starts from
# the DEF, as the database of the first session is not to be changed so.

source [file join [file dirname [info script]] .. common.tcl]

foreach lef [setting LEF_FILES] {
    read_lef $lef
}
read_def [stage_file 11_eco_edit.def]
set_layers

set block [ord::get_db_block]
set touched {}
set names [open [stage_file 11_eco.nets]]
foreach name [split [string trim [read $names]] "\n"] {
    dict set touched $name 1
}
close $names

# ---------------------------------------------------------------- Hold

set held 0
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    error "eco2_route: [$net getName] has a via that is no technology via"
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts [format "eco2_route: %d nets held with %d shapes, %d to route" $held $shapes [dict size $touched]]

# ---------------------------------------------------------------- Route

global_route
lassign [split [setting ROUTING_LAYERS] -] bottom_layer top_layer
detailed_route -output_drc [stage_file reports/11_eco.drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1 -skip_antennas

# Every touched net with two pins or more must have its wires now; the old
# enable keeps only the gate that drove it
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco2_route: no net $name"
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        error "eco2_route: $name has no wires after routing"
    }
}

write_def [stage_file 11_eco_routed.def]
