# Selenge-IDX slice, top level: what follows the implementation
include = "signoff/selenge_idx.limits.toml"
design = "designs/selenge_idx.json"

[files]
synth = "build/flow/selenge_idx/1_synth.v"

[[macro]]
name = "fakeram_256x64"

# The hardened partition, from its placed database until it is routed
[[macro]]
name = "score_partition"
lef = "build/flow/score_partition/views/score_partition.lef"
lib = { slow = "build/flow/score_partition/views/score_partition_ss.lib", typical = "build/flow/score_partition/views/score_partition_tt.lib", fast = "build/flow/score_partition/views/score_partition_ff.lib" }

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
