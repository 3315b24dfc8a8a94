# Selenge-IDX slice, top level: what follows the implementation
include = "signoff/selenge_idx.limits.toml"
design = "designs/selenge_idx.json"

# The build folder; a run on another one sets it with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/flow/selenge_idx/1_synth.v"
def = "$build/flow/selenge_idx/9_route.def"
gds = "$build/flow/selenge_idx/10_final.gds"

[[macro]]
name = "fakeram_256x64"

# The routed partition: its abstract, its GDS and its views on extracted wires
[[macro]]
name = "score_partition"
lef = "$build/flow/score_partition/views/score_partition.lef"
gds = "$build/flow/score_partition/10_final.gds"
lib = { slow = "$build/flow/score_partition/views/score_partition_ss.lib", typical = "$build/flow/score_partition/views/score_partition_tt.lib", fast = "$build/flow/score_partition/views/score_partition_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/selenge_idx.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/selenge_idx.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

