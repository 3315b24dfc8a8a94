# Power of a placed or routed stage on the workload at TT, before sign-off:
# sign-off's activity of an earlier run of the level read by pin name, and
# the stage's extracted wires, or placement estimates. Cells that the earlier
# run did not have take the activity that the timer propagates to them, so
# the figure serves to set two layouts of one netlist side by side, not as a
# sign-off result.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "power_estimate: $name is not set"
    }
    return $::env($name)
}

foreach lef [setting LEF_FILES] {
    read_lef $lef
}
foreach lib [setting LIB_FILES] {
    read_liberty $lib
}
read_def [setting POWER_DEF]
source [file join [setting PLATFORM_DIR] setRC.tcl]
set ::clock_tree_built 1
read_sdc [setting SDC]
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}
namespace eval ::so {}
source [setting POWER_ACTIVITY]

set total 0.0
set kinds {}
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] end]
    if {![string is double -strict $power]} {
        error "power_estimate: no power for $name"
    }
    set kind [expr {[regexp {^(hold|rebuffer|split|wire|clkbuf|clkload|input|output|clock_)} $name -> prefix] ? $prefix : \
        ([string match *ICG* $cell] ? "clock gate" : ([string match *DFF* $name] ? "register" : "other"))}]
    if {![dict exists $kinds $kind]} {
        dict set kinds $kind 0.0
    }
    dict set kinds $kind [expr {[dict get $kinds $kind] + $power}]
    set total [expr {$total + $power}]
}
dict for {kind power} $kinds {
    puts [format "power_estimate: %-12s %8.3f mW" $kind [expr {1e3 * $power}]]
}
puts [format "power_estimate: cells %.3f mW at TT (macros' own views included, no macro estimate)" [expr {1e3 * $total}]]
