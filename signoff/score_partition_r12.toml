# Score partition of Selenge-IDX, release 1.2: what follows the implementation
include = "signoff/score_partition.limits.toml"
design = "designs/score_partition.json"

[files]
synth = "build/flow/score_partition_r12/1_synth.v"
def = "build/flow/score_partition_r12/9_route.def"
gds = "build/flow/score_partition_r12/10_final.gds"

[[macro]]
name = "fakeram_256x64"

# Port budgets, derived from the slice's own (see the integration notes). The
# top's broadcast register and edge-channel wires take 60% of the cycle outside
# the partition, and the scan wires from the slice's pins 40%. Inputs are driven
# by the last repeater of a top wire and outputs load the first one. Release
# 1.2 gives the spine and edge-channel inputs a hold budget of 10 ps (1% of the
# period) from the top's measured boundary, which the SDC takes from
# PARTITION_INPUT_MIN.
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0
input_pct = [1.0, 60.0]
output_pct = [0.0, 60.0]

[[mode]]
name = "func"
sdc = ["constraints/score_partition.sdc"]
vars = { SIGNOFF_MODE = "func", PARTITION_INPUT_MIN = "10" }

[[mode]]
name = "shift"
sdc = ["constraints/score_partition.sdc"]
vars = { SIGNOFF_MODE = "shift", PARTITION_INPUT_MIN = "10" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# Goals of release 1.2, set from the breakdown of release 1.1 (runs of the
# breakdown, release 1.1). Placed cells: release 1.1's 18,767 less the 540
# hold buffers above the job's bound of 1,000 gives 18,227; 18,200 a
# partition and 32,900 for the top's own cells keep the slice within 178,500.
[[goal]]
figure = "placed_cells"
max = 18200

# Faults of this project, each planted in a copy of the project and its build

# A key memory on the withdrawn 256x128 macro, found in the RTL by the
# check that no 256x128 macro is named anywhere
[[fault]]
patch = "tests/faults/withdrawn_key_macro.patch"
command = "make withdrawn-check"
says = "FAIL withdrawn/sources"
needs = ["build/handoff/*/*", "build/flow/score_partition_r12/9_route.def", "build/flow/selenge_idx_r12/9_threshold.def", "build/platform/asap7/gds/*"]

# The fabric's error acknowledge cleared by the core reset alone
[[fault]]
patch = "tests/faults/one_sided_acknowledge_reset.patch"
fails = "bench"

# One scan input of the routed partition tied low. Sign-off traces no
# chains, so the scan shift simulation is the check; -o keeps make from
# rebuilding the routed files on account of their copied times.
[[fault]]
name = "broken_scan_chain"
build = "tests/faults/break_scan_chain.sh build/flow/score_partition_r12/9_route.v"
command = "make scan-shift-score_partition -o build/flow/score_partition_r12/9_route.v -o build/flow/score_partition_r12/9_route.def -o build/flow/selenge_idx_r12/9_threshold.v"
says = "FAIL chain_"
needs = ["build/flow/score_partition_r12/9_route.v", "build/flow/score_partition_r12/9_route.def", "build/flow/selenge_idx_r12/9_threshold.v", "build/flow/selenge_idx_r12/9_threshold.def"]
