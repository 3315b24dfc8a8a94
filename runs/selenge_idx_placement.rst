===========================================
selenge_idx, first placement on the views
===========================================

The top was placed on abstract views of the placed partition (run place-3): an abstract LEF and
the SS and FF Liberty models, each written in a session of its own from the partition's SDC
without driving cells. Everything was built with ``make place-selenge_idx`` from a clean checkout
at commit f588b02, and timed at SS with ideal clocks, 5% derates, 30 ps of uncertainty and the
functional mode's case analysis. The partition's views and the top take about 40 s together.

Floorplan
=========

The die is 504.8 x 318.6 um: four columns of 108.2 um with 10 um channels, a 20 um region on
each side, and two rows of 140.1 um around a 12 um spine with a 12 um edge channel each. The
north row is mirrored (MX). Synthesis gave 20,599 cells, of which 8 are partitions, and 6,759
registers. The top's core flops make chain 16 (6,620 flops) and its fabric flops chain 17 (139).

Runs
====

In a first try (not in the table) with no density cap, global placement put 8,980 of the top's
cells in the spine, which should hold the broadcast wires and their repeaters. Most were
repeaters, but about 500 AO32 cells of the query buffer's chunk multiplexer and 430 flops went
with them. With the spine and channels capped at 25%, the spine kept 4,413 cells, mostly
repeaters, and the units went back to the west and east regions.

The top's slack moved with every new partition view and top RTL: +62.9 ps and +49.9 ps on the
first views, -124.0 ps and -58.3 ps on later RTL in the working tree, and -33.9 ps on the clean
checkout recorded here::

    6_place: worst setup slack -33.9 ps, TNS -1930.2 ps, worst hold slack -5.4 ps

=======  ==========  ============  =========  ===========  ===========
Run      Setup WNS   Setup TNS     Hold WNS   Overflow     SLVT share
=======  ==========  ============  =========  ===========  ===========
top-1    -33.9 ps    -1,930 ps     -5.4 ps    0.100        27.6%
=======  ==========  ============  =========  ===========  ===========

Paths
=====

The failing endpoints are in the merger's last loop stage::

    u_topk_merger.buffer_data[11][7]$_DFF_P_/D   944.54  978.49  -33.94 (VIOLATED)
    u_topk_merger.buffer_data[10][7]$_DFF_P_/D   944.36  977.94  -33.58 (VIOLATED)

The path runs from ``u_topk_merger.stage_3_key`` through two compare levels (about 30 cells,
all SLVT) and a buffer-write multiplexer whose select drives 18 pins. On earlier RTL the worst
path was the batch sorter's first stage (``u_score_collect.batch_score`` to
``u_batch_sorter.stage_1_key``, two 26-bit compare levels, -124 ps), which lost about 250 ps in
repeaters because the east region, 20 um wide and 316 um tall, stretches the sorter and merger
over its height.

Threshold mix
=============

Repair raised the top's SLVT share to 27.6% of 29,048 cells, just under the specification's 28%.
Any further repair by threshold swap will break that limit.

Not checked
===========

No clock tree, routing, fast corner or shift mode. The partitions are timed by their placement
views, so paths inside them rest on ideal clocks and estimated wires, and the macro timing is a
typical view with 10% derate. The top's chains 0 to 15 are not connected: the RTL ties
``scan_out`` of the top to 0 and leaves the partitions' ``scan_out`` open. The floorplan check
covers the partition only.
