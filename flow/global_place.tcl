# Global placement, timed against the constraints

source [file join [file dirname [info script]] common.tcl]

open_stage 3_scan

global_placement -timing_driven -routability_driven -density [setting PLACE_DENSITY]

# Partial blockages only guide global placement. Legalization would take
# them as hard, and DEF cannot carry them with a density.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

estimate_parasitics -placement
report_timing_summary 4_gplace
save_stage 4_gplace
