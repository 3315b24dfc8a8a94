# ECO 2, last session: the spliced DEF becomes the stage's database and netlist

source [file join [file dirname [info script]] .. common.tcl]

foreach lef [setting LEF_FILES] {
    read_lef $lef
}
read_def [stage_file 11_eco.def]

save_stage 11_eco
write_verilog [stage_file 11_eco.v]
