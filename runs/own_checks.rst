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

Control outputs after reset
===========================

Design review R11 asks that no control output of the slice is unknown once reset has been
applied. ``make reset-x-check`` runs the slice RTL in the simulator in four states, with the kit's
clock gate model and the platform's ``fakeram_256x64`` model, so every flop starts unknown. Both
resets are applied at time 0, and from the 8th core cycle and the 4th fabric cycle on
``west_ready``, ``west_query_credit``, ``east_valid`` and ``east_last`` are sampled every core
cycle and ``ahb_hreadyout`` and ``ahb_hresp`` every fabric cycle. The traffic is a full refill and
a swap query, a core reset of 12 cycles at about row 60 of that pass (core cycle 2,334), then a
second refill and swap query, with register reads (ID, STATUS and an unmapped word) throughout.
The bench also requires exactly one list, from the second pass, since the first is abandoned.

=====  ===================  ====================  ==========  =========
Seed   Core cycles checked  Fabric cycles checked  Lists       Unknowns
=====  ===================  ====================  ==========  =========
1      4,953                1,981                 1           0
2      4,953                1,981                 1           0
=====  ===================  ====================  ==========  =========

A run takes about 0.5 s. ``make test-reset-x-check`` removes the reset of ``east_valid`` and
``east_last`` in a copy of the east port and runs the bench on it: ``east_valid`` is unknown from
the first sampled cycle, and 9,905 samples fail.

Targets
=======

``make targets-check`` (``scripts/check_targets.py``, about 6 s) reads the routed DEFs and netlists
of route-4 and top-route-3. The threshold share counts logic cells only (fill, decap and taps
left out) on the DEF, and must agree with the netlist. Channels are measured between the
partitions' placed outlines and, for the outer channels, to the top's core edge.

=========================  =====================================  ============  ======
Item                       Measured                               Target        Result
=========================  =====================================  ============  ======
SLVT share, partition      5.2% (978 of 18,767)                   at most 28%   PASS
SLVT share, top            40.4% (14,626 of 36,162)               at most 28%   FAIL
Partition outline          108.27 x 140.13 um, 1:1.294            1:1.3 +-10%   PASS
Partition utilization      57.6% (94.2% with fill and decap)      reported
Column channels            10.002 um, all six                     at most 12    PASS
Spine                      12.000 um                              at most 12    PASS
Outer channels             north 12.180 um, south 12.000 um       at most 12    FAIL
Pin sides, top             638 signal pins on their edges         as planned    PASS
Signal layers              partition M6, top M7                   M6, M7        PASS
M8 and M9                  VDD and VSS only                       supply only   PASS
``fakeram_256x128``        none in 12 netlists and DEFs           none          PASS
=========================  =====================================  ============  ======

The top's SLVT share has grown since placement (19.5% at top-4) with repair after the clock tree
and routing. Grouped by instance name, 7,804 of its SLVT cells come from repair (``rebuffer``,
``load_slew``, ``remap``, ``max_length``), 5,464 from synthesis, 695 are clock buffers and 353
port buffers. Counted over every placed cell, fill and decap included, the share is 28.2%, so it
misses either way. The routing record's 23.4% was counted otherwise and is not repeated here.

The north outer channel is 0.18 um too wide because the die height of 318.6 um was derived from
a partition of 140.1 um, and the routed partition is 140.13 um. The south row and the spine sit
at exactly 12 um, so the remainder falls to the north channel. The row pitch of 0.27 um leaves
no height that gives 12.00 um for all three.

Both misses stand in ``signoff/pending``. ``make test-targets-check`` spoils three inputs at once
(``west_valid`` moved to the east edge of a copy of the top DEF, one partition wire lifted from
M4 to M7, one key macro renamed to ``fakeram_256x128`` in a copy of the partition netlist), and
``pin_sides``, ``signal_layers/score_partition`` and ``withdrawn_macro`` each fail.

The placed partition's floorplan items (macros, pins, keepout, chains) stay with
``make check-floorplan``, which passed on route-4's placement. On the routed DEF its utilization
item counts fill and decap and reads 94.2%, so the routed figure above is taken here instead.

Still unchecked
===============

Skew and insertion delay at the port registers are not checked by any own check yet. In the same
``make -k own-checks`` run (44 s), flat hold at FF failed at -18.0 ps
(``u_west_port.beat_data[60]``) in both modes. The routed top in ``build/top_backend`` was written
after the flat timing results above were taken, and those results were not repeated here.
