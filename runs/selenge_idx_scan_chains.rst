===================================
selenge_idx, scan chains of the top
===================================

Case
====

The top had 18 chains: 0 to 15 through the partitions (1,328 flops each), chain 16 with all 6,647
of the top's own core flops and chain 17 with its 139 fabric flops. A pattern is shifted in as many
cycles as the longest chain has flops, so at the 100 MHz shift clock every load took 66.5 us, where
the partitions' chains alone need 13.3 us. The scan shift check's trace of the routed top showed
it::

    chain 15 length 1328 inversions 1328
    chain 16 length 6647 inversions 6647
    chain 17 length 139 inversions 139

Cause
=====

The plan gave the top one chain of core flops and one of fabric flops, which was five times the
length of the partitions' chains. The shared stitch cuts one clock's flops into vertical strips
west to east by count, which with one chain a clock cuts nothing.

Stitching the core flops into more chains also showed that the rule that no chain ends on a
synchronizer's first stage had never been applied at the top. Synthesis names a register with a
suffix (``first_stage$_DFF_P_``), and the patterns ``*.first_stage`` and
``*u_reset_sync.stage_1_n`` matched no register, so neither the stitch nor the reorder after the
tree moved such a stage from the end. Chains 16 and 17 had ended elsewhere by chance. The first
stitch of five core chains ended chain 21 on ``u_register_sync.g_error[2].u_acknowledge_sync``'s
first stage and chain 17 on ``g_error[5].u_request_sync``'s.

Fix
===

* ``scan_in`` and ``scan_out`` widen to 22 bits, an RTL change after the freeze whose reason is the
  chain report above. Chains 16 and 18 to 21 take the core flops, chain 17 stays the fabric chain,
  and the SDC times the new ports on ``core_clk``.
* The top has a stitch of its own (``flow/selenge_idx/scan_stitch.tcl``); the partition keeps the
  shared one. A clock's flops are split by x into a west part for half its chains, rounded up, and
  an east part, and each part is cut into bands by y, with the chain sizes fixed first so that they
  differ by one flop at most. Each chain runs east through the south half of its band and back
  west through the north half, and its pins move to the west edge beside its first and last flop.
  The integration notes give the regions.
* After the tree, leaves are still taken in the order in which the chain first meets them, but
  within a leaf each next flop is the one nearest the flop before, from the ``scan_in`` pin on.
* The synchronizer patterns end in ``*``. The floorplan check now holds the top as well, and its
  test shows a chain that ends on a first stage failing, which the old patterns let pass.

Runs
====

Each run was built in a build folder of its own on the routed partition of the same commit, and
took about 2.5 minutes from synthesis to GDS on 4 threads. top-route-7 is the unchanged top at
f52e446, rebuilt as the reference: its area (127,413 um2) equals that of top-route-6. top-route-8
is the adopted flow at 6f718f6. Two trials were built from the same commit with one script
changed: top-route-9 stitches the five core chains with the shared script's vertical strips, and
top-route-10 uses columns of 2.7 um in the adopted stitch.

The chains of top-route-8, from the stitch's and the reorder's reports and the routed DEF. Hops
count neighbours in a chain on different clock leaves, and the wire is the sum of the distances
(x plus y) between neighbouring flops:

=====  ==========  ======  ======  ==========  ==========  ==========  ==========  =========
Chain  Clock       Flops   Leaves  Hops as     Hops after  Wire as     Wire after  Pin wires
                                   stitched    reorder     stitched    reorder     (um)
                                                           (um)        (um)
=====  ==========  ======  ======  ==========  ==========  ==========  ==========  =========
16     core_clk    1,329   118     1,066       117         2,941       4,794       29
17     fabric_clk  139     16      48          15          557         512         292
18     core_clk    1,329   147     1,184       146         3,001       6,633       29
19     core_clk    1,330   115     1,025       114         3,242       5,022       23
20     core_clk    1,329   129     642         128         4,399       4,638       271
21     core_clk    1,330   128     538         127         4,815       4,782       282
=====  ==========  ======  ======  ==========  ==========  ==========  ==========  =========

The wire as stitched is taken after legalization, which is why it differs a little from the
stitch's own report (2,849 um for chain 16). Pin wires run from ``scan_in`` to the first flop and
from the last flop to ``scan_out``. Chains 20 and 21 cross from the west edge to the array's east
part, 135 um each way. On top-route-7 chain 16 had 578 leaves, 4,310 hops as stitched and 577
after the reorder, 36,900 um as stitched and 47,160 um routed, and 458 um of pin wires, since its
``scan_out`` stood at the north end of the west edge. Chain 17 had 720 um and 665 um of pin wires.

The tree's leaf clusters in the west region are about 8 x 11 um for 13 flops, so much of the wire
after the reorder lies inside the leaves, and a chain that the stitch ran short grows in the
reorder. In an estimate on the placement and leaves of top-route-7, the walk inside a leaf took
the five core chains from 32.8 mm, with each leaf's flops in their stitched order, to 26.9 mm.

=====================================  ===========  ===========  ===========  ============
                                       top-route-7  top-route-8  top-route-9  top-route-10
=====================================  ===========  ===========  ===========  ============
Longest chain (flops)                  6,647        1,330        1,330        1,330
One pattern loaded at 100 MHz          66.5 us      13.3 us      13.3 us      13.3 us
Core chains' wire, routed (um)         47,160       25,879       33,872       25,749
Core chains' hops after reorder        577          632          785          550
Setup at SS, 9_route (flow)            +48.9 ps     +65.9 ps     +39.5 ps     +75.2 ps
Hold at SS, 9_route (flow)             +1.0 ps      +13.7 ps     -0.8 ps      +11.9 ps
Hold at FF, 9_route (flow)             +7.2 ps      +6.8 ps      +2.2 ps      +7.9 ps
Setup after threshold recovery (flow)  +49.0 ps     +50.0 ps     +39.7 ps     +50.0 ps
Hold after threshold recovery (flow)   +9.8 ps      +9.2 ps      -0.8 ps      +8.1 ps
Placed cells                           40,687       38,134       40,311       38,169
Hold buffers                           7,103        6,684        7,408        6,994
Area with partitions (um2)             127,413      127,294      127,369      127,319
=====================================  ===========  ===========  ===========  ============

Synthesis gave 18,720 cells for the top with the wider ports against 18,594 before; the four new
tied outputs change the mapping, and the flops stay at 6,647 and 139. Global placement ended at
an overflow of 0.098 (top-route-7) and 0.100, and detailed routing with no violation in every
run. The slew and load buffers of repair fell from 8,253 to 6,514.

The vertical strips of top-route-9 give the west region two slivers about 7 um wide and one chain
the registers spread from x = 135 to 488 um (14.5 mm after the reorder), with 724 more hold
buffers, and its routed top misses hold by 0.8 ps at SS in the flow's own reading. It was not
adopted.

Sign-off, ``--only slack,electrical`` on top-route-8: both pass::

    PASS  electrical   13 of 13 items passed, 192 s
    PASS  slack        36 of 36 items passed, 192 s
    figures: period_ns=1 setup_slack_ns=0.040407 hold_slack_ns=0.007761

Setup is +40.4 ps in the functional mode at SS, against +23.1 ps in the whole sign-off run of
top-route-6. The worst hold, +7.8 ps at FF in both modes against +9.7 ps, is the path from
``scan_in[17]`` to the first flop of the fabric chain. The shift mode keeps +6.53 ns of setup.

Checks
======

On top-route-8:

* ``make scan-shift-selenge_idx``: all 22 chains give the pattern back after exactly their length,
  chains 0 to 15 and 19 and 21 true, chains 16, 17, 18 and 20 inverted.
* ``make test-scan-shift``: a partition flop's scan enable tied low fails chains 1, 3, 5 and the
  rest through it.
* ``make gate-floorplan-selenge_idx`` (stitched top, now in CI) and
  ``make check-floorplan-selenge_idx`` (routed top): every item passes, among them
  ``chain_length: longest chain 1330 flops, at most 1334``.
* ``make test-check-floorplan-selenge_idx``: the stitched DEF passes, and chain 18 run on into
  chain 19, the fabric chain ending on a first stage, a flop cut out of its chain and
  ``scan_out[21]`` off the west edge each fail their item. ``make check-floorplan`` and
  ``make test-check-floorplan`` on the partition give the same items as before.
* ``signoff run --only lock,design,bench``: PASS (13 of 13 bench runs). ``make reset-x-check`` and
  the lint and top control unit benches pass with the wider ports.

Not met, not run
================

* ``make port-clocks-selenge_idx-func`` fails on top-route-8 with 7 of 11 items: the port sinks
  of ``core_clk`` spread over 59.9 ps (bound 40), the refill and score boundaries stand at +57.7
  and +27.9 ps (bound 20) and the refill registers at +45.6 ps from the level's mean (bound 40).
  The late sinks are bus 1's refill data registers, whose gated subtree behind
  ``u_refill_router.g_bus[1].u_data_gate`` has one stage of 98 ps. The same check passes on
  top-route-7 (spread 23.9 ps) and top-route-9 (29.4 ps), and fails on top-route-10 with other
  items (partition 1 clocked 17.7 ps early, three boundaries at +24 to +30 ps), so the tree
  builder's result moves with the placement that repair and legalization leave behind each
  stitch. The tree itself is not changed here. The shift mode passes.
* Sign-off's clocks group, which judges the skew at port registers, and every other group
  beyond slack, electrical, lock, design and bench were not run. Nor were flat timing, the targets
  check and the rest of CI (``ci-flow``, ``ci-equivalence``, ``ci-early``, ``test-flow-gates``).
* The figures of top-route-9 and top-route-10 are the flow's own; neither was judged by sign-off.
