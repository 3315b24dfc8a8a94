# Score partition of Selenge-IDX: what follows the implementation
include = "signoff/score_partition.limits.toml"
design = "designs/score_partition.json"

[files]
synth = "build/flow/score_partition/1_synth.v"
def = "build/flow/score_partition/6_place.def"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/score_partition.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/score_partition.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"
