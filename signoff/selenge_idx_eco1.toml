# Selenge-IDX slice, top level after ECO 1 on the routed top of release 1.0
include = ["signoff/selenge_idx.limits.toml", "signoff/selenge_idx.shared.toml"]
design = "$build/flow/selenge_idx_eco1/src/selenge_idx.json"

[vars]
build = "build"
top_sdc = "constraints/selenge_idx.sdc"

# The patched RTL synthesized with the release's settings, and the layout
# that the ECO stage made of the release's routed top
[files]
synth = "$build/flow/selenge_idx_eco1/1_synth.v"
def = "$build/flow/selenge_idx_eco1/11_eco.def"
gds = "$build/flow/selenge_idx_eco1/12_final.gds"

# The routed partition of release 1.0: its abstract, its GDS and its views on
# extracted wires
[[macro]]
name = "score_partition"
lef = "$build/flow/score_partition/views/score_partition.lef"
gds = "$build/flow/score_partition/10_final.gds"
lib = { slow = "$build/flow/score_partition/views/score_partition_ss.lib", typical = "$build/flow/score_partition/views/score_partition_tt.lib", fast = "$build/flow/score_partition/views/score_partition_ff.lib" }

# The ECO starts from the routed and recovered top of release 1.0, which
# make rebuilds from the frozen design's sources
[frozen]
start = "$build/flow/selenge_idx/9_threshold.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The old next-state gates of the seven changed registers, which the patched
# cones replace: east_valid's AO21 and one NOR2 for each error class's
# acknowledge. The sweep removes them once their outputs drive nothing.
except = ["_30393_", "_29873_", "_29874_", "_29875_", "_29876_", "_29877_", "_29878_"]
reason = "next-state gates of the seven registers that the patch changes, removed by the ECO's sweep"

# The ECO's size, set from the patch before it was signed off. The patch
# changes the next state of seven registers (east_valid and the six error
# acknowledges), whose cones in the patched netlist hold 12 cells. East_valid
# gains an input from the core reset synchronizer in the south-west corner,
# about 590 um from the east port, which repair buffers at about one cell in
# 60 um (10 cells); setup and hold repair on the touched paths may add a few
# more. So at most 12 + 10 + 8 = 30 cells are added.
[[goal]]
figure = "cells_added"
max = 30

# Nets routed again: the outputs of the added cells (30), the 18 leaves of
# the cones that gain a load, the seven moved inputs' old nets and the inputs
# of the removed gates (at most 14), and a few neighbours that the router
# moves: at most 70
[[goal]]
figure = "nets_rerouted"
max = 70

# Faults of the ECO, each planted in a copy of the project and its build

# A key memory on the withdrawn 256x128 macro, found in the RTL by the
# check that no 256x128 macro is named anywhere
[[fault]]
patch = "tests/faults/withdrawn_key_macro.patch"
command = "make RELEASE=1.0 withdrawn-check"
says = "FAIL withdrawn/sources"

# A further ECO patch that gives the error acknowledges release 1.0's
# fabric reset back, caught by the patched bench
[[fault]]
patch = "tests/faults/eco1_repeated_report.patch"
build = "make RELEASE=1.0 eco1-sources"
fails = "bench"

# One scan input of the routed partition tied low, which cuts a chain in
# every partition of the ECO's top; -o keeps make from rebuilding the routed
# files on account of their copied times
[[fault]]
name = "broken_scan_chain"
build = "tests/faults/break_scan_chain.sh build/flow/score_partition/9_route.v"
command = "make RELEASE=1.0 scan-shift-selenge_idx T_ROUTED_V=build/flow/selenge_idx_eco1/11_eco.v T_ROUTED_DEF=build/flow/selenge_idx_eco1/11_eco.def -o build/flow/score_partition/9_route.v -o build/flow/score_partition/9_route.def -o build/flow/selenge_idx_eco1/11_eco.v -o build/flow/selenge_idx_eco1/11_eco.def"
says = "FAIL chain_"
