# Picture of a placed DEF, drawn by OpenROAD (QT_QPA_PLATFORM=offscreen)

source [file join [file dirname [info script]] common.tcl]

foreach lef [setting LEF_FILES] {
    read_lef $lef
}
read_def [setting PICTURE_DEF]
# Cells and macros without the grid, which would hide them
save_image -resolution [setting PICTURE_RESOLUTION] -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} [setting PICTURE]
