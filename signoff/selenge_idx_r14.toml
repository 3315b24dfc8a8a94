# Selenge-IDX slice, top level of release 1.4's base: the 1.1 GHz grade's RTL
# (release 1.3's), bench and flow at a core period of 0.909 ns, laid out again
# with spare cells over the partition array of release 1.4
include = ["signoff/selenge_idx_1100mhz.limits.toml", "signoff/selenge_idx.shared.toml"]
design = "$src/selenge_idx_$period.json"

# The grade's patched sources, the core period of the description in ps
# (909ps, or 1000ps for the same bench at release 1.2's period), and the
# constraints of both modes
[vars]
src = "build/flow/grade_1100mhz/src"
period = "909ps"
top_sdc = "constraints/selenge_idx_1100mhz.sdc"

[files]
synth = "build/flow/selenge_idx_r14/1_synth.v"
def = "build/flow/selenge_idx_r14/9_threshold.def"
gds = "build/flow/selenge_idx_r14/10_final.gds"

# The routed partition of the grade, and the sign-off run that its level
# check reads
[[macro]]
name = "score_partition"
lef = "build/flow/score_partition_r14/views/score_partition.lef"
gds = "build/flow/score_partition_r14/10_final.gds"
lib = { slow = "build/flow/score_partition_r14/views/score_partition_ss.lib", typical = "build/flow/score_partition_r14/views/score_partition_tt.lib", fast = "build/flow/score_partition_r14/views/score_partition_ff.lib" }
report = "build/signoff/score_partition_r14/report.json"

# Goals of the grade. Power on the workload at TT for the slice (the eight
# partitions' runs and the top's own cells): release 1.2's 378.08 mW with the
# macro estimate at 4.4 mW and the rest scaled by 1.1 is 415.9 mW, and 2%
# more is left for the upsizing and lower thresholds of the shorter period.
# Placed cells of the top's own: 32,900, which keeps the slice within 178,500
# with the partition's goal of 18,200.
[[goal]]
figure = "power_mw"
max = 425.0

[[goal]]
figure = "placed_cells"
max = 32900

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

# One scan input of the routed partition tied low, which cuts a chain in
# every partition of the top. Sign-off traces no chains, so the scan shift
# simulation is the check; -o keeps make from rebuilding the routed files
# on account of their copied times.
[[fault]]
name = "broken_scan_chain"
build = "tests/faults/break_scan_chain.sh build/flow/score_partition_r14/9_route.v"
command = "make RELEASE=1.4 scan-shift-selenge_idx -o build/flow/score_partition_r14/9_route.v -o build/flow/score_partition_r14/9_route.def -o build/flow/selenge_idx_r14/9_threshold.v -o build/flow/selenge_idx_r14/9_threshold.def"
says = "FAIL chain_"
needs = ["build/flow/score_partition_r14/9_route.v", "build/flow/score_partition_r14/9_route.def", "build/flow/selenge_idx_r14/9_threshold.v", "build/flow/selenge_idx_r14/9_threshold.def"]
