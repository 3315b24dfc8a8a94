# Selenge-IDX slice, top level: what follows the implementation
include = ["signoff/selenge_idx.limits.toml", "signoff/selenge_idx.shared.toml"]
design = "designs/selenge_idx.json"

# The build folder (a run on another one sets it with -D build=FOLDER) and
# the constraints of both modes
[vars]
build = "build"
top_sdc = "constraints/selenge_idx.sdc"

[files]
synth = "$build/flow/selenge_idx/1_synth.v"
def = "$build/flow/selenge_idx/9_threshold.def"
gds = "$build/flow/selenge_idx/10_final.gds"

# The routed partition of release 1.0: its abstract, its GDS and its views on
# extracted wires
[[macro]]
name = "score_partition"
lef = "$build/flow/score_partition/views/score_partition.lef"
gds = "$build/flow/score_partition/10_final.gds"
lib = { slow = "$build/flow/score_partition/views/score_partition_ss.lib", typical = "$build/flow/score_partition/views/score_partition_tt.lib", fast = "$build/flow/score_partition/views/score_partition_ff.lib" }

# Faults of this project, each planted in a copy of the project and its build

# A key memory on the withdrawn 256x128 macro, found in the RTL by the
# check that no 256x128 macro is named anywhere
[[fault]]
patch = "tests/faults/withdrawn_key_macro.patch"
command = "make RELEASE=1.0 withdrawn-check"
says = "FAIL withdrawn/sources"

# The fabric's error acknowledge cleared by the core reset alone
[[fault]]
patch = "tests/faults/one_sided_acknowledge_reset.patch"
fails = "bench"

# One scan input of the routed partition tied low, which cuts a chain in
# every partition of the top. Sign-off traces no chains, so the scan shift
# simulation is the check; -o keeps make from rebuilding the routed files
# on account of their copied times.
[[fault]]
name = "broken_scan_chain"
build = "tests/faults/break_scan_chain.sh build/flow/score_partition/9_route.v"
command = "make RELEASE=1.0 scan-shift-selenge_idx -o build/flow/score_partition/9_route.v -o build/flow/score_partition/9_route.def -o build/flow/selenge_idx/9_threshold.v -o build/flow/selenge_idx/9_threshold.def"
says = "FAIL chain_"
