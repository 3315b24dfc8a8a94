# Selenge-IDX slice, top level after ECO 1 on the routed top of release 1.0
include = "signoff/selenge_idx.limits.toml"
design = "$build/flow/selenge_idx_eco1/src/selenge_idx.json"

[vars]
build = "build"

# The bench elaborates the key macro from its model
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "score_partition"
lef = "$build/flow/score_partition/views/score_partition.lef"
gds = "$build/flow/score_partition/10_final.gds"
lib = { slow = "$build/flow/score_partition/views/score_partition_ss.lib", typical = "$build/flow/score_partition/views/score_partition_tt.lib", fast = "$build/flow/score_partition/views/score_partition_ff.lib" }
