# Score partition of Selenge-IDX: what follows the implementation
include = "signoff/score_partition.limits.toml"
design = "designs/score_partition.json"

[files]
synth = "build/flow/score_partition/1_synth.v"
def = "build/flow/score_partition/9_route.def"
gds = "build/flow/score_partition/10_final.gds"

[[macro]]
name = "fakeram_256x64"

# Port budgets, derived from the slice's own (see the integration notes). The
# top's broadcast register and edge-channel wires take 60% of the cycle outside
# the partition, and the scan wires from the slice's pins 40%. Inputs are driven
# by the last repeater of a top wire and outputs load the first one.
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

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

# One scan input of the routed partition tied low. Sign-off traces no
# chains, so the scan shift simulation is the check; -o keeps make from
# rebuilding the routed files on account of their copied times.
[[fault]]
name = "broken_scan_chain"
build = "tests/faults/break_scan_chain.sh build/flow/score_partition/9_route.v"
command = "make RELEASE=1.0 scan-shift-score_partition -o build/flow/score_partition/9_route.v -o build/flow/score_partition/9_route.def -o build/flow/selenge_idx/9_threshold.v"
says = "FAIL chain_"
