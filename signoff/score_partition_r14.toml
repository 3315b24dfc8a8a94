# Score partition of Selenge-IDX, release 1.4's base: the 1.1 GHz grade's RTL,
# bench and flow at a core period of 0.909 ns, laid out again with spare
# cells and with its inputs driven as the top's repeaters drive them in place
include = "signoff/score_partition_1100mhz.limits.toml"
design = "$src/score_partition_$period.json"

# The grade's patched sources, and the core period of the description in
# ps: 909ps, or 1000ps for the same bench at release 1.2's period
[vars]
src = "build/flow/grade_1100mhz/src"
period = "909ps"

[files]
synth = "build/flow/score_partition_r14/1_synth.v"
def = "build/flow/score_partition_r14/9_route.def"
gds = "build/flow/score_partition_r14/10_final.gds"

[[macro]]
name = "fakeram_256x64"

# Port budgets, derived from the top's measured boundary at 0.909 ns (see
# the integration notes): 72% of the period outside the partition ahead of
# the spine and edge-channel inputs, of which the last 83 ps are the delay of
# the loaded repeater that the SDC drives them with (571 ps of input delay), 50%
# after the score outputs (454 ps), 40% for the scan wires. The spine and
# edge-channel inputs keep the hold budget of 10 ps, stated in ns since it
# comes from the top's shortest launch and wire at FF, not from the period.
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0
input_ns = [0.010, 0.571]
output_ns = [0.0, 0.454]

[[mode]]
name = "func"
sdc = ["constraints/score_partition_r14.sdc"]
vars = { SIGNOFF_MODE = "func", PARTITION_INPUT_MIN = "10" }

[[mode]]
name = "shift"
sdc = ["constraints/score_partition_r14.sdc"]
vars = { SIGNOFF_MODE = "shift", PARTITION_INPUT_MIN = "10" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# Goals of the grade. Placed cells: the slice's bound of 178,500 shared as in
# release 1.2, 18,200 a partition and 32,900 for the top's own cells.
[[goal]]
figure = "placed_cells"
max = 18200

# Faults of this project, each planted in a copy of the project and its build

# A key memory on the withdrawn 256x128 macro, found in the RTL by the
# check that no 256x128 macro is named anywhere
[[fault]]
patch = "tests/faults/withdrawn_key_macro.patch"
command = "make RELEASE=1.4 withdrawn-check"
says = "FAIL withdrawn/sources"
needs = ["build/handoff_r14/*/*", "build/flow/score_partition_r14/9_route.def", "build/flow/selenge_idx_r14/9_threshold.def", "build/flow/selenge_idx_eco2/11_eco.def", "build/platform/asap7/gds/*"]

# The fabric's error acknowledge cleared by the core reset alone, the fault
# of tests/faults/one_sided_acknowledge_reset.patch on release 1.2's RTL,
# where ECO 1 rewrote its line, as a further ECO patch
[[fault]]
patch = "tests/faults/grade_one_sided_acknowledge_reset.patch"
build = "make grade-sources"
fails = "bench"

# ECO 1's own fault, which gives the error acknowledges release 1.0's fabric
# reset back. Release 1.2's bench missed it at 0.909 ns; the grade's bench
# patch places fabric_report's case against the fabric edges.
[[fault]]
patch = "tests/faults/eco1_repeated_report.patch"
build = "make grade-sources"
fails = "bench"

# One scan input of the routed partition tied low. Sign-off traces no
# chains, so the scan shift simulation is the check; -o keeps make from
# rebuilding the routed files on account of their copied times.
[[fault]]
name = "broken_scan_chain"
build = "tests/faults/break_scan_chain.sh build/flow/score_partition_r14/9_route.v"
command = "make RELEASE=1.4 scan-shift-score_partition -o build/flow/score_partition_r14/9_route.v -o build/flow/score_partition_r14/9_route.def -o build/flow/selenge_idx_r14/9_threshold.v"
says = "FAIL chain_"
needs = ["build/flow/score_partition_r14/9_route.v", "build/flow/score_partition_r14/9_route.def", "build/flow/selenge_idx_r14/9_threshold.v", "build/flow/selenge_idx_r14/9_threshold.def"]
