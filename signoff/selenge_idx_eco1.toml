# Selenge-IDX slice, top level after ECO 1 on the routed top of release 1.0
include = "signoff/selenge_idx.limits.toml"
design = "$build/flow/selenge_idx_eco1/src/selenge_idx.json"

[vars]
build = "build"
