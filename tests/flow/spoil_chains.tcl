# Spoils the chains of a stitched top for the floorplan check's tests: SPOIL=join
# runs chain JOIN_FROM on into chain JOIN_INTO; SPOIL=sync_end moves the first
# synchronizer stage of chain SYNC_CHAIN to its end

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spoil_chains: $name is not set"
    }
    return $::env($name)
}

foreach lef [setting LEF_FILES] {
    read_lef $lef
}
read_def [setting CHECK_DEF]
set block [ord::get_db_block]

# The flops of a chain in order, as the stitch left them: no repeaters yet
proc chain_flops {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
        set next {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1} {
            break
        }
        lappend flops [lindex $next 0]
        set net [[[lindex $next 0] findITerm QN] getNet]
    }
    if {[llength $flops] == 0} {
        error "spoil_chains: chain $chain has no flop"
    }
    return $flops
}

proc move_input {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

switch [setting SPOIL] {
    join {
        set tail [lindex [chain_flops [setting JOIN_FROM]] end]
        set head [lindex [chain_flops [setting JOIN_INTO]] 0]
        move_input [$head findITerm SI] [[$tail findITerm QN] getNet]
        puts "spoil_chains: [$head getName] now follows [$tail getName]"
    }
    sync_end {
        set flops [chain_flops [setting SYNC_CHAIN]]
        set index [lsearch -glob [lmap flop $flops {$flop getName}] *.first_stage*]
        if {$index < 0 || $index == [llength $flops] - 1} {
            error "spoil_chains: chain [setting SYNC_CHAIN] has no first stage to move to its end"
        }
        set moved [lindex $flops $index]
        if {$index > 0} {
            set before_net [[[lindex $flops [expr {$index - 1}]] findITerm QN] getNet]
        } else {
            set before_net [[$block findBTerm "scan_in\[[setting SYNC_CHAIN]\]"] getNet]
        }
        set last [lindex $flops end]
        set buffer [$block findInst "scan_out_buffer_[setting SYNC_CHAIN]"]
        move_input [[lindex $flops [expr {$index + 1}]] findITerm SI] $before_net
        move_input [$moved findITerm SI] [[$last findITerm QN] getNet]
        move_input [$buffer findITerm A] [[$moved findITerm QN] getNet]
        puts "spoil_chains: [$moved getName] now ends chain [setting SYNC_CHAIN]"
    }
    default {
        error "spoil_chains: unknown spoil [setting SPOIL]"
    }
}
write_def [setting SPOILED_DEF]
