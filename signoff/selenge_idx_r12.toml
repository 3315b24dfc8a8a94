# Selenge-IDX slice, top level of release 1.2: what follows the implementation
include = ["signoff/selenge_idx.limits.toml", "signoff/selenge_idx.shared.toml"]
design = "$build/flow/selenge_idx_eco1/src/selenge_idx.json"

# The build folder (a run on another one sets it with -D build=FOLDER) and
# the constraints of both modes
[vars]
build = "build"
top_sdc = "constraints/selenge_idx.sdc"

# Release 1.2 keeps the function of release 1.1: the RTL with ECO 1's
# patches, which make applies to a copy of the sources
[files]
synth = "$build/flow/selenge_idx_r12/1_synth.v"
def = "$build/flow/selenge_idx_r12/9_threshold.def"
gds = "$build/flow/selenge_idx_r12/10_final.gds"

# The routed partition of release 1.2, and the sign-off run that its level
# check reads
[[macro]]
name = "score_partition"
lef = "$build/flow/score_partition_r12/views/score_partition.lef"
gds = "$build/flow/score_partition_r12/10_final.gds"
lib = { slow = "$build/flow/score_partition_r12/views/score_partition_ss.lib", typical = "$build/flow/score_partition_r12/views/score_partition_tt.lib", fast = "$build/flow/score_partition_r12/views/score_partition_ff.lib" }
report = "$build/signoff/score_partition_r12/report.json"

# Goals of release 1.2, set from the breakdown of release 1.1. Power on the
# workload at TT for the slice (the eight partitions' runs and the top's own
# cells): 5% under release 1.1's 381.8 mW. Placed cells of the top's own:
# release 1.1's 33,131 less the 705 hold buffers above the job's bound of
# 1,000 is 32,426; 32,900 leaves the slice within 178,500 with the
# partition's goal of 18,200.
[[goal]]
figure = "power_mw"
max = 362.7

[[goal]]
figure = "placed_cells"
max = 32900

# Faults of this project, each planted in a copy of the project and its build

# A key memory on the withdrawn 256x128 macro, found in the RTL by the
# check that no 256x128 macro is named anywhere
[[fault]]
patch = "tests/faults/withdrawn_key_macro.patch"
command = "make withdrawn-check"
says = "FAIL withdrawn/sources"
needs = ["build/handoff/*/*", "build/flow/score_partition_r12/9_route.def", "build/flow/selenge_idx_r12/9_threshold.def", "build/platform/asap7/gds/*"]

# A further patch of the sources that gives the error acknowledges release
# 1.0's fabric reset back, caught by the patched bench
[[fault]]
patch = "tests/faults/eco1_repeated_report.patch"
build = "make eco1-sources"
fails = "bench"

# One scan input of the routed partition tied low, which cuts a chain in
# every partition of the top. Sign-off traces no chains, so the scan shift
# simulation is the check; -o keeps make from rebuilding the routed files
# on account of their copied times.
[[fault]]
name = "broken_scan_chain"
build = "tests/faults/break_scan_chain.sh build/flow/score_partition_r12/9_route.v"
command = "make scan-shift-selenge_idx -o build/flow/score_partition_r12/9_route.v -o build/flow/score_partition_r12/9_route.def -o build/flow/selenge_idx_r12/9_threshold.v -o build/flow/selenge_idx_r12/9_threshold.def"
says = "FAIL chain_"
needs = ["build/flow/score_partition_r12/9_route.v", "build/flow/score_partition_r12/9_route.def", "build/flow/selenge_idx_r12/9_threshold.v", "build/flow/selenge_idx_r12/9_threshold.def"]
