# Repair and detailed placement; the placed design is written as DEF

source [file join [file dirname [info script]] common.tcl]

# Release 1.4's base starts from its spare cells (PLACE_START=5_spare)
set start 5_stitch
if {[info exists ::env(PLACE_START)]} {
    set start $::env(PLACE_START)
}
open_stage $start

# Slew, load and wire length first; scan_en is held by case analysis in
# both modes and would keep all its loads without -case_ports.
estimate_parasitics -placement
repair_design -case_ports

# Setup on estimated wires with ideal clocks
repair_timing -setup -setup_margin [setting SETUP_MARGIN]

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary 6_place
report_design_area

# Threshold mix of the standard cells (taps and macros aside)
set counts {R 0 L 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
        incr total
    }
}
set mix [open [stage_file reports/6_place.vt.rpt] w]
dict for {flavour count} $counts {
    puts $mix [format "%-3s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts $mix [format "all %6d" $total]
close $mix

save_stage 6_place
write_def [stage_file 6_place.def]
