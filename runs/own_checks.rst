=====================================
Own checks on the routed slice
=====================================

These checks cover what the sign-off command leaves out. They ran on the routed partition of
route-4 and the routed top of top-route-3 (``make own-checks BUILD=build/top_backend``), both
built from the committed flow. Every item printed PASS.

Scan shift
==========

The chains are traced on the routed DEFs (``scripts/scan_chains.tcl``), which gives each chain's
length and the inversions along it: every SDFH flop inverts, as ASAP7's scan flop has QN only, and
so does any inverter that repair put into a chain. The routed netlists then shift 96 random bits
past the longest chain with ``scan_en`` at 1, in four states from an unknown start, with the kit's
cell models (its ICG model included) and a delay on flop outputs, because the zero-delay clock
trees would otherwise let a flop take its neighbour's new value.

=========  ==============  ===========  =========================
Chains     Level           Length       Pattern out
=========  ==============  ===========  =========================
0, 1       partition       1,328        true
0 to 15    top, through    1,328        true
           the partitions
16         top, core       6,647        inverted
17         top, fabric     139          inverted
=========  ==============  ===========  =========================

The partition shifts in under a second and the top with its eight partitions in about 3 s.
``make test-scan-shift`` ties one flop's scan enable low in a copy of the partition netlist, and
chains 1, 3, 5 and the rest through that flop then fail with most of their bits unknown.

Flat timing
===========

The routed top's netlist and SPEF were read with the partition's netlist under each of the eight
instances and its SPEF read with the instance path, one corner and mode a session
(``scripts/flat_timing.tcl``, about 12 s each):

=======  ======  =============  =============
Mode     Corner  Worst setup    Worst hold
=======  ======  =============  =============
func     SS      +25.0 ps       +27.7 ps
func     FF      +264.9 ps      +9.1 ps
shift    SS      +6,593.5 ps    +27.7 ps
shift    FF      +6,857.9 ps    +9.1 ps
=======  ======  =============  =============

The worst setup path in every run ends at the core reset's first synchronizer stage, on the pin's
bound of one core period. The worst hold paths are the top's own (``u_query_buffer`` at FF), so no
boundary path between the top and a partition is worse than the top's. ``make test-flat-timing``
sets the core clock to 600 ps in a copy of the SDC, and flat setup then fails at -363.0 ps.

Not done
========

The four-state check of the control outputs after reset (design review R11) and the check of the
targets that sign-off does not measure (threshold share, partition outline, top channels, pin
sides, routing layers, skew and insertion delay at port registers, no 256x128 macro) were not
written in this round, so they are unchecked. The partition's floorplan items are still held by
``make check-floorplan`` on the placed partition.
