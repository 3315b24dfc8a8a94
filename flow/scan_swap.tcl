# Scan flops: each DFFHQN becomes the SDFH of its size and threshold, its SE on scan_en

source [file join [file dirname [info script]] common.tcl]

open_stage 2_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Synthesis maps every flop to DFFHQN. Any other flop would stay out of the
# chains, and DFFHQx4 has no scan twin at all.
foreach inst [instances_of DFF*] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFFHQNx* $master_name]} {
        error "scan swap: [$inst getName] is a $master_name, which has no scan flop to swap to"
    }
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no scan_en net"
}

set swapped 0
foreach inst [instances_of DFFHQNx*] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
        error "scan swap: no scan flop for $master_name"
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped to SDFH"

save_stage 3_scan
