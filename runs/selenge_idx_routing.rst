================================
selenge_idx, clock tree to GDS
================================

The top was taken from its placed database through the clock trees, global and detailed routing,
fillers and GDS, on the routed partition's views (route-4 of the partition) and with the RTL of
commit 9c6163a (18,594 cells after synthesis, 8 of them partitions). Each run was built from
synthesis with the committed Makefile in a build folder of its own, and judged by
``signoff run signoff/selenge_idx.toml --only slack,electrical,clocks,placement,routing -j 8``.

Flow
====

=================  ==================================================================  ========
Stage              What it does                                                        Time
=================  ==================================================================  ========
``1_synth`` to     synthesis, floorplan and grid, scan swap, placement, chains 16      20 s
``6_place``        and 17 stitched
``7_cts``          port buffers, both clock trees, the chains cut again by clock       32 s
                   leaf, port budgets read again on the tree, slew and load repair
                   with ``scan_en`` free, setup repair at SS, hold at SS and FF
``8_groute``       global routes on M2 to M7, the same repairs on the routes,          20 s
                   antenna check
``9_route``        fillers and decap cells, detailed routes, database, DEF and         40 s
                   netlist, then extraction, SPEF and timing
``10_final``       GDS: the routed DEF with the cells' layouts and the partition's     55 s
                   GDS merged in
drop               early static drop at TT (run record of the supply grid)             3 s
=================  ==================================================================  ========

The top with its eight abstracts is light: detailed routing peaked at 1.8 GB on 8 threads. A
sign-off run of the five groups takes about 6.5 minutes, most of it in the clocks group.

Runs
====

top-route-1: first route
------------------------

The first route used the stage scripts of the partition for routing and a clock-tree stage of the
top's own, with the grid that the floorplan had (M8 and M9 of 1.6 um on a 32.4 um pitch). It
routed with no violation and passed placement, electrical, slack and routing at sign-off, with
+38.1 ps of setup and +4.8 ps of hold at FF. Its clocks group also passed, but it ran while the
layout was being rebuilt for top-route-2, so that verdict is not counted.

The flow's own reading of the extraction was +26.1 ps of setup and +0.2 ps of hold at FF. The
top had 41,433 placed cells against 18,594 after synthesis, and hold repair after the tree found
4,150 endpoints below its margin of 15 ps.

top-route-2: the new grid
-------------------------

The M8 and M9 straps went to a 16.2 um pitch, sized by the early drop runs. All five groups pass,
with +73.8 ps of setup and +7.9 ps of hold. The setup moved by 35 ps with a change that touches no
signal; the repair after global routing read +23.7 ps on top-route-1 and +63.1 ps here.

The hold buffers were many because of the scan chains. They were stitched by location before
there was a tree, and a hop between two flops on different clock leaves needs hold buffers for the
skew between the leaves. On top-route-2::

    HOPS same leaf 2426 with 701 buffers; different leaf 4358 with 7462 buffers

top-route-3: chains cut again by clock leaf
-------------------------------------------

Right after the tree, the clock-tree stage now cuts chains 16 and 17 again so that the flops of one
leaf follow each other, leaves in the order in which the chain first met them. Head, tail and
membership stay, and the last flop is still no synchronizer's first stage::

    chain 16: 6647 flops on 553 leaves, hops between leaves 4295 before, 552 after
    chain 17: 139 flops on 16 leaves, hops between leaves 63 before, 15 after

Hold repair after the tree then found 1,154 endpoints below its margin instead of 4,150, and the
routed top has 4,150 hold buffers instead of the 9,473 of top-route-2. All five groups pass::

    PASS  placement    4 of 4 items passed, 17 s
    PASS  electrical   13 of 13 items passed, 98 s
    PASS  slack        36 of 36 items passed, 98 s
    PASS  routing      6 of 6 items passed, 161 s
    PASS  clocks       16 of 16 items passed, 392 s
    figures: ... setup_slack_ns=0.079052 hold_slack_ns=0.009747

A second build from the committed scripts gave the same routed DEF, byte for byte.

Results
=======

============  ===========  ===========  ============  ============  =========  ============  =========
Run           Setup, SS    Hold, worst  Flow setup    Flow hold FF  Placed     Cell area     Hold
                                                                    cells                    buffers
============  ===========  ===========  ============  ============  =========  ============  =========
top-route-1   +38.1 ps     +4.8 ps      +26.1 ps      +0.2 ps       41,433     5,787.3 um2   not counted
top-route-2   +73.8 ps     +7.9 ps      +68.3 ps      +4.8 ps       42,167     5,844.1 um2   9,473
top-route-3   +79.1 ps     +9.7 ps      +70.8 ps      +9.1 ps       36,189     5,375.7 um2   4,150
============  ===========  ===========  ============  ============  =========  ============  =========

The first two columns are sign-off's, the worst hold at FF in every run; the next two are the
flow's own reading of its extraction. TNS is 0 everywhere, and detailed routing ended with no
violation in every run.

On top-route-3 hold is +28.7 ps at SS, +17.1 ps at TT and +9.7 ps at FF, and the shift mode has
+6.63 ns of setup. Cells, taps and partitions fill 79.8% of the 503.1 x 316.4 um core. Besides
the 18,594 cells of synthesis the top holds 7,334 repeaters of the spine and channel wires and
other long nets, 4,293 cells of setup repair, 4,150 hold buffers, 572 port buffers, 930 clock
buffers and the ``scan_en`` tree (853 buffers, at most 32 loads each). By threshold the cells
are 64.2% RVT, 12.4% LVT and 23.4% SLVT.

Global routing used 17% of M2, 13% of M3, 20% of M4, 12% of M5, 18% of M6 and 3% of M7, and ended
with no overflow. Its tightest gcell (115% of what detailed routing can fill) lies in the spine
beside column 3, and 0.6% of the die is above 100%; detailed routing cleared all of it. The route has 641,180 um of wire (46,310 um on M7) and 415,497
vias, none above M7.

Clocks
======

``core_clk`` has one tree of 903 buffers over the top's 6,655 sinks, the partitions' clock pins
among them, and ``fabric_clk`` one of 27 buffers. Each partition's view carries the latency of its
own tree (``max_clock_tree_path``, about 183 ps at SS), and the tree builder counts it, so it
reaches the partitions' pins that much earlier. On the routed top at SS (derates included) the
partitions' pins are clocked at 344 to 354 ps early and 395 to 405 ps late, their registers
therefore at about 530 to 590 ps, and the top's own registers at 482 to 620 ps around the mean
of 578 ps that sign-off reports. Sign-off reads 54 ps of skew among the top's registers, 13 ps
between the registers on port paths and their mean, and 28.5 ps of slew at the clock pins.

Not done or not judged
======================

* Only the five groups named above were run. Function, logic, power, drop, DRC, LVS, the SDC and
  exception checks and the levels check were not run here.
* The partitions are timed by their views, so paths inside them and the flat timing across their
  boundary are not judged. Hold at the boundary rests on the views' clock latency.
* The 7,334 repeaters of long wires stand 2,650 in the spine, 1,560 in the edge channels, 721 in
  the column channels, 948 in the west region and 1,455 in the east region. They were not compared
  with a plan of their own.
* The clock latency of the top's registers (about 580 ps at SS) is set by the partitions' 183 ps
  and the way from the west pin to the far column. No attempt was made to shorten it.
