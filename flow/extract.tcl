# Parasitics of the routed layout, extracted from its DEF as sign-off extracts them

source [file join [file dirname [info script]] common.tcl]

foreach lef [setting LEF_FILES] {
    read_lef $lef
}
foreach lib [setting LIB_FILES] {
    read_liberty $lib
}
read_def [setting EXTRACT_DEF]

# The technology LEF gives the cuts no resistance; the platform's RC script
# sets them, as sign-off does.
source [file join [setting PLATFORM_DIR] setRC.tcl]
foreach cut {V1 V4 V6 V8} {
    set resistance [[[ord::get_db_tech] findLayer $cut] getResistance]
    if {$resistance <= 0} {
        error "extract: $cut has no resistance"
    }
    puts [format "extract: %s %.1f ohm a cut" $cut $resistance]
}

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file [file join [setting PLATFORM_DIR] rcx_patterns.rules]
write_spef [setting EXTRACT_SPEF]
