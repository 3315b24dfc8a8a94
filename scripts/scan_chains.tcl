# Scan chains of a routed level, traced on its DEF: length and inversions of each
# chain, written one line a chain for the shift simulation's judge

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "scan_chains: $name is not set"
    }
    return $::env($name)
}

foreach lef [setting LEF_FILES] {
    read_lef $lef
}
read_def [setting CHAIN_DEF]
set block [ord::get_db_block]

# Chains of a hardened block, from its own trace: scan_in[k] {length inversions}
set block_chains {}
if {[info exists ::env(BLOCK_CHAINS)] && $::env(BLOCK_CHAINS) ne ""} {
    set file [open $::env(BLOCK_CHAINS)]
    foreach line [split [read $file] \n] {
        if {[regexp {^chain (\d+) length (\d+) inversions (\d+)} $line -> chain length inversions]} {
            dict set block_chains $chain [list $length $inversions]
        }
    }
    close $file
    if {[dict size $block_chains] == 0} {
        error "scan_chains: no chain in $::env(BLOCK_CHAINS)"
    }
}

# The chain's next stage behind a net, through repeaters: a scan input, a
# block's scan_in or a scan_out port, with the inversions on the way. A flop's
# output also feeds its logic, whose repeaters lead to no stage and drop out.
proc chain_stages {net} {
    set stages {}
    set pending [list [list $net 0]]
    set visited {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item current inversions
        if {$current eq "NULL" || [dict exists $visited [$current getName]]} {
            continue
        }
        dict set visited [$current getName] 1
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend stages [list flop $inst $inversions]
            } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
                lappend pending [list [[$inst findITerm Y] getNet] $inversions]
            } elseif {[regexp {^(INV|CKINVDC)} $master] && $pin eq "A"} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend stages [list block $inst $inversions $index]
            }
        }
        foreach bterm [$current getBTerms] {
            if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
                lappend stages [list port $index $inversions]
            }
        }
    }
    return $stages
}

set out [open [setting CHAIN_REPORT] w]
set failures 0
set chain 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net [$scan_in getNet]
    set length 0
    set inversions 0
    set problem ""
    set end ""
    set seen {}
    while {$problem eq "" && $end eq ""} {
        if {$net eq "NULL"} {
            set problem "open after $length flops"
            break
        }
        set stages [chain_stages $net]
        if {[llength $stages] != 1} {
            set problem "net [$net getName] after $length flops reaches [llength $stages] chain stages"
            break
        }
        set stage [lindex $stages 0]
        switch [lindex $stage 0] {
            flop {
                lassign $stage kind inst hops
                if {[dict exists $seen [$inst getName]]} {
                    set problem "meets [$inst getName] twice"
                    break
                }
                dict set seen [$inst getName] 1
                incr length
                incr inversions [expr {$hops + 1}]
                set net [[$inst findITerm QN] getNet]
            }
            block {
                lassign $stage kind inst hops index
                if {![dict exists $block_chains $index]} {
                    set problem "enters [$inst getName]/scan_in\[$index\], which no block chain starts"
                    break
                }
                lassign [dict get $block_chains $index] inner_length inner_inversions
                incr length $inner_length
                incr inversions [expr {$hops + $inner_inversions}]
                set net [[$inst findITerm "scan_out\[$index\]"] getNet]
            }
            port {
                lassign $stage kind end hops
                incr inversions $hops
            }
        }
    }
    if {$problem eq "" && $end != $chain} {
        set problem "ends at scan_out\[$end\]"
    }
    if {$problem ne ""} {
        puts "FAIL chain_trace_$chain: $problem"
        puts $out "chain $chain broken $problem"
        incr failures
    } else {
        puts "chain $chain length $length inversions $inversions"
        puts $out "chain $chain length $length inversions $inversions"
    }
    incr chain
}
close $out
if {$chain == 0} {
    puts "FAIL chain_trace: no scan_in port"
    exit 1
}
exit [expr {$failures ? 1 : 0}]
