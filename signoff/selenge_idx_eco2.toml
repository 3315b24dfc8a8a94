# Selenge-IDX slice, top level of release 1.4: ECO 2 on the routed base top
# (signoff/selenge_idx_r14.toml), the count snapshot's gate enable moved onto
# spare cells in the metal and via layers alone, with the ECO's bench patch
include = ["signoff/selenge_idx_1100mhz.limits.toml", "signoff/selenge_idx.shared.toml"]
design = "$src/selenge_idx_$period.json"

# The ECO's patched sources, the core period of the description in ps
# (909ps, or 1000ps for the same bench at release 1.2's period), and the
# constraints of both modes
[vars]
src = "build/flow/selenge_idx_eco2/src"
period = "909ps"
top_sdc = "constraints/selenge_idx_1100mhz.sdc"

# The patched RTL synthesized with the base's settings, and the layout that
# the ECO stage made of the base's routed top
[files]
synth = "build/flow/selenge_idx_eco2/1_synth.v"
def = "build/flow/selenge_idx_eco2/11_eco.def"
gds = "build/flow/selenge_idx_eco2/12_final.gds"

# The routed partition of the grade, and the sign-off run that its level
# check reads
[[macro]]
name = "score_partition"
lef = "build/flow/score_partition_r14/views/score_partition.lef"
gds = "build/flow/score_partition_r14/10_final.gds"
lib = { slow = "build/flow/score_partition_r14/views/score_partition_ss.lib", typical = "build/flow/score_partition_r14/views/score_partition_tt.lib", fast = "build/flow/score_partition_r14/views/score_partition_ff.lib" }
report = "build/signoff/score_partition_r14/report.json"

# The ECO starts from the routed base top of release 1.4, which make
# rebuilds from the same sources, and changes its metal and via layers alone.
# It clocks no spare flop, so the clock tree is kept too.
[frozen]
start = "build/flow/selenge_idx_r14/9_threshold.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only fix after the base masks: two spare cells in place take the snapshot gate's new enable"

# The ECO's size, set from the patch before its first run (the table in the
# integration notes, ECO 2). It adds, moves and resizes no cell. It routes
# again the seven nets whose pins change: the request's and acknowledge's QN
# nets and the reset net, which gain a load each, the spare group's tie net
# and the old enable net, which lose loads, and the two new nets between the
# spares and the gate.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7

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
# where ECO 1 rewrote its line, as a further ECO patch. This configuration
# reads ECO 2's sources, so each fault's patch reaches its bench through
# make eco2-sources, which applies ECO 1's patches first
[[fault]]
patch = "tests/faults/grade_one_sided_acknowledge_reset.patch"
build = "make eco2-sources"
fails = "bench"

# ECO 1's own fault, which gives the error acknowledges release 1.0's fabric
# reset back. Release 1.2's bench missed it at 0.909 ns; the grade's bench
# patch places fabric_report's case against the fabric edges.
[[fault]]
patch = "tests/faults/eco1_repeated_report.patch"
build = "make eco2-sources"
fails = "bench"

# Release 1.3's snapshot gate, which the core reset opens, put back as a
# further ECO patch: the RTL's snapshot assertion must fail the bench's
# count reset run
[[fault]]
patch = "tests/faults/eco2_release_1.3_snapshot.patch"
build = "make eco2-sources"
fails = "bench"

# One scan input of the routed partition tied low, which cuts a chain in
# every partition of the top. Sign-off traces no chains, so the scan shift
# simulation is the check; -o keeps make from rebuilding the routed files
# on account of their copied times.
[[fault]]
name = "broken_scan_chain"
build = "tests/faults/break_scan_chain.sh build/flow/score_partition_r14/9_route.v"
command = "make RELEASE=1.4 scan-shift-selenge_idx T_ROUTED_V=build/flow/selenge_idx_eco2/11_eco.v T_ROUTED_DEF=build/flow/selenge_idx_eco2/11_eco.def -o build/flow/score_partition_r14/9_route.v -o build/flow/score_partition_r14/9_route.def -o build/flow/selenge_idx_eco2/11_eco.v -o build/flow/selenge_idx_eco2/11_eco.def"
says = "FAIL chain_"
needs = ["build/flow/score_partition_r14/9_route.v", "build/flow/score_partition_r14/9_route.def", "build/flow/selenge_idx_eco2/11_eco.v", "build/flow/selenge_idx_eco2/11_eco.def"]
