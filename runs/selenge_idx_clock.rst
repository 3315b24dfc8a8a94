==========================================
selenge_idx, clock structure and latency
==========================================

The top's ``core_clk`` reached its registers at a mean of 595 ps at SS, 60% of the period. We broke
that latency down by part of the floorplan, found its cause in the clock gates, and rebuilt the tree
section of the clock-tree stage. The RTL is that of commit 9c6163a, and the partition and its views
were rebuilt from the same checkout as the top. Ideas were judged at the clock-tree stage, each
built by a scratch copy of the stage with its tree section changed, and besides the current flow
only the adopted tree was routed and given to sign-off's slack, clocks and electrical groups::

    signoff run signoff/selenge_idx.toml --only slack,clocks,electrical -j 4

The breakdown comes from ``make clock-breakdown-selenge_idx`` (``scripts/clock_breakdown.tcl``),
which loads one corner a session with that corner's partition view. It follows ``core_clk`` from the
west pin through the tree's cells and gives late arrivals of the rising edge, derates included, on
the flow's own extraction (9_threshold.spef), or on the placement estimate at the tree stage.
Sign-off extracts afresh and reads the mean midway between early and late, so its latency is its own
figure.

Before: top-clock-1
===================

top-clock-1 is the flow of commit f52e446 rebuilt here. Its breakdown at SS:

=========================================  =======  =======  =======
core_clk at SS, late (ps)                  mean     min      max
=========================================  =======  =======  =======
West pin to the array                      56.7     56.7     56.7
Along the array to the pin's driver        319.7    310.3    324.0
Driver to the partition's pin              41.6     38.2     47.2
Partition's pin                            418.0    414.2    421.1
Inside the partition (view)                191.4    189.3    193.5
Partition registers (pin and view)         609.4    607.3    612.2
Top registers, west region (3,440)         609.7    596.4    622.2
Top registers, spine (480)                 603.7    588.3    620.2
Top registers, channels (948)              600.0    582.2    617.8
Top registers, east region (1,779)         603.2    579.5    608.9
Top registers, all (6,647)                 606.1    579.5    622.2
=========================================  =======  =======  =======

The way to partition 0's pin, 71 um east of the port, is 571 um long: nine cells run east along the
spine to x = 203 um, back west to the west region and then to the pin. That is padding, not the
cause. The partitions' pins are balanced 191 ps ahead of the top's registers, and the registers come
late.

Cause
-----

6,396 of the top's 6,647 registers sit behind one of 38 clock gates, and placement spreads a
gate's registers over the west region, the spine and the column and edge channels. The tree is
balanced, so the branch with the deepest tree behind its gate sets the latency of all. The report
lists the gates earliest first::

    clock gate                              x      y  regs  span x  span y  cells    gate registers after
    u_score_collect.u_batch_gate.u_icg  352.2  158.9   140   239.7   298.9      5   244.4   592.1   8.0
    u_batch_sorter.u_stage_1_gate.u_icg 408.2  155.7   164   235.4   173.6      7   359.4   594.2   5.0
    u_query_buffer.g_chunk\[2\].u_loading_gate.u_icg
                                         57.6  155.9   256   148.0   193.9      8   361.8   610.7   4.0

The batch gate of ``score_collect`` has 140 registers in the column channels at x = 250 and 368 um
from the south edge to the north edge, plus a few in the east region and the edge channels. It is
clocked at 244 ps and its own tree of eight cells takes 348 ps more, so every other register is
padded to about 600 ps. The gates of the query buffer and the refill router, whose registers spill
from the west region into the channels of column 0, come next with trees of four to five cells.

Ideas judged at the tree stage
==============================

Each idea ran the clock-tree stage with its repairs on the same placed database. The figures are the
breakdown's mean late arrival at the top's registers on the placement estimate, its skew (the latest
late against the earliest early arrival, over the top's registers), and the stage's own setup slack
and hold buffers.

============  ================================================  ======  ======  =========  =======
Run           Tree                                              Mean    Skew    Setup      Hold
                                                                (ps)    (ps)    (ps)       buffers
============  ================================================  ======  ======  =========  =======
top-clock-1   the flow of f52e446                               644.5   104.3   +44.9      3,243
top-clock-2   root buffer BUFx24, 118 um between buffers        672.6   124.8   +39.2      2,568
top-clock-3   sink clusters of 32 within 60 um                  683.1   113.3   +62.0      2,511
top-clock-4   the tree builder's own copies of the gates (88)   644.4   103.8   +48.2      2,777
top-clock-5   own taps, trees built net by net (-clk_nets)      544.8   166.1   no repair
top-clock-6   own trunk: chained buffers at the taps            506.1   202.3   +41.7      733
top-clock-7   six spine taps, gates as they are                 642.2   106.9   +49.6      2,584
top-clock-8   one gate copy for each area, no taps              460.7   102.0   +58.7      1,717
top-clock-9   gate copies and six spine taps                    424.7   98.8    +62.0      1,335
top-clock-10  adopted: as top-clock-9, LVT tree from BUFx4f,    463.3   86.9    +59.5      1,430
              taps held by dont_touch
============  ================================================  ======  ======  =========  =======

The tree builder's own settings do not reach the cause. top-clock-2 takes the column step of 118 um
as the longest way between two tree cells and the strongest buffer for the root, which the port
drives across the die, and top-clock-3 packs the sinks of a channel (10 um wide) into clusters of up
to 32. Both came out later, since the gated branches stay as wide as before. The builder's own
copies of the gates (top-clock-4) split gates by its own rules and left the mean where it was.

A trunk of our own does not work with this tree builder. In top-clock-5 the gates' trees, then the
taps' trees, then the way from the port to the taps were built one call at a time with
``-clk_nets``, which keeps each level but balances none against another: the registers spread from
462 to 570 ps, and a single call with every net listed spread them from 365 to 792 ps. In
top-clock-6 the trunk is a chain of our own buffers on the spine, one at each tap, built in one
call: the builder keeps the chain and buffers below it, but does not balance along it, so the west
region's registers came at 460 ps and the east region's at 583 ps on average (202 ps of skew).
Hanging the partitions' pins straight on the chain gave 206 ps. Both rule out a trunk of our own
with this tree builder.

What does work is to give the builder the structure and let it balance. Each gate is copied once for
every area of the floorplan that holds its registers: the north and south half of the west and east
regions, and in the array, by column, the spine, each outer edge channel and each half of a column
channel. The original keeps the largest area, and each copy stands at the middle of its registers,
so no gate's registers span more than 108 um across or 130 um up and down, against 240 x 299 um
before. The copies alone (top-clock-8) bring the mean from 645 to 461 ps and the hold buffers from
3,243 to 1,717. Six buffers on the middle of the spine then take the sinks of their band: one at
each column's clock pins, one 6 um into the west region and one 6 um into the east region. The
builder keeps them as the design's own cells, builds the way from the port to them along the spine
and the trees below them, and balances the lot (top-clock-9: 425 ps). The taps alone, with the gates
as they were, change nothing (top-clock-7).

The builder's result moved by up to 54 ps with small changes of the taps: 479 ps instead of 425 ps
when the region taps stood in the middle of their regions, 4 um further out, because the builder
then drove column 3's tap from a BUFx3 and reached it 48 ps late. With the tree restricted to LVT
buffers from BUFx4f up (a spine stage drives a column step of upper metal, about 20 fF) the same
move changed the mean by 24 ps. Taps of LVT BUFx16f, a cell of that list, were moved and copied by
the builder, so the taps are RVT BUFx16f, held by ``set_dont_touch``. That is top-clock-10, the
adopted tree, at 463 ps on the estimate. Four builds with that buffer list and such small
differences (the taps' place and threshold, dont_touch) lay between 420 and 463 ps, and we did not
pick among them.

After: top-clock-10
===================

The adopted tree has 141 clock gates of ``core_clk`` (103 of them copies), six taps and 518 clock
buffers (1,022 before), with 25,163 um of clock wire on the estimate (35,411). Its breakdown on the
routed top at SS:

=========================================  =======  =======  =======  ========
core_clk at SS, late (ps)                  mean     min      max      before
=========================================  =======  =======  =======  ========
West pin to the array                      47.0     47.0     47.0     56.7
Along the array to the pin's driver        165.1    163.2    168.4    319.7
Driver to the partition's pin              35.5     34.0     38.8     41.6
Partition's pin                            247.6    244.9    250.7    418.0
Inside the partition (view)                193.2    190.9    194.8    191.4
Partition registers (pin and view)         440.8    439.7    443.0    609.4
Top registers, west region                 448.6    438.2    457.1    609.7
Top registers, spine                       440.0    420.1    459.9    603.7
Top registers, channels                    434.8    420.8    448.4    600.0
Top registers, east region                 433.5    423.3    445.7    603.2
Top registers, all                         442.0    420.1    459.9    606.1
=========================================  =======  =======  =======  ========

The pin's driver is now the column's tap. The taps are clocked at 175 to 215 ps in the array and
266 and 279 ps at the regions, whose trees are shallower::

    tap                         x      y  regs clocked    mean     min     max
    clock_tap_column_0       71.5  159.4   260   211.9   444.9   426.9   459.9
    clock_tap_column_3      426.5  159.4   335   215.4   435.3   420.1   446.4
    clock_tap_east          491.1  159.7  1779   265.9   433.5   423.3   445.7
    clock_tap_west           15.7  159.2  3440   278.6   448.6   438.2   457.1

What binds now is the farthest column's pins: column 3's tap at 426 um from the port is reached at
215 ps, its pins 35 ps later, and the view adds 191 ps, which leaves the top's registers no earlier
than about 440 ps. The east region's gates are clocked at 340 to 346 ps with two cells behind them.

Sign-off and the flow
=====================

===================================  =================  =================
Figure                               top-clock-1        top-clock-10
===================================  =================  =================
core_clk latency, SS / TT / FF       595.4 / 434.3 /    431.1 / 327.1 /
(sign-off, func and shift)           341.0 ps           267.9 ps
Clock skew (sign-off)                43.8 ps            30.8 ps
Port registers from the mean         24.3 ps (FF)       12.6 ps (SS)
Clock-pin slew at TT                 26.9 ps            29.4 ps
Setup, SS (sign-off)                 +23.1 ps           +26.5 ps
Hold, worst corner (sign-off)        +9.7 ps (FF)       +13.1 ps (FF)
Setup, shift mode, SS                +6.529 ns          +6.541 ns
Flow setup / hold FF, routed         +49.0 / +9.8 ps    +50.0 / +13.5 ps
Hold buffers, routed netlist         7,103              1,997
Hold buffers at the tree stage       3,243              1,430
Hold buffers at global routing (GR)  3,854              561
Hold repair, endpoints, tree / GR    1,645 / 1,185      674 / 393
Setup repair, endpoints, tree / GR   5 / 1,266          9 / 1,106
Cells, fillers and taps aside        40,687             33,589
Design area                          127,413 um2        126,866 um2
Scan hops between leaves, chain 16   4,310 -> 577       4,122 -> 397
===================================  =================  =================

The repair rows count the endpoints that each repair found below its margin. The breakdown script
reads, on the flow's extraction, 442.0, 332.6 and 270.6 ps at SS, TT and FF
(606.1, 438.9 and 342.8 before), with 94.0, 69.3 and 60.6 ps between the latest late and the
earliest early arrival (117.4, 89.8 and 78.0). The shift mode reads the same, as the same tree
clocks both modes and the gates pass the clock with ``scan_en`` high. Sign-off's three groups
pass::

    PASS  electrical   13 of 13 items passed, 179 s
    PASS  slack        36 of 36 items passed, 180 s
    PASS  clocks       16 of 16 items passed, 425 s
    figures: period_ns=1 setup_slack_ns=0.026503 hold_slack_ns=0.013118

Sign-off's slew and port-register checks hold with room (29.4 ps against 60 ps, 12.6 ps against 50
ps), and the tree builder kept its own skew at 25.9 ps against ``CLOCK_MAX_SKEW`` of 40 ps, which
stays. The project's own checks of the port registers' clocks pass in both modes (boundary registers
within 17.1 ps of a partition's pin plus latency, 1,259 port registers within 29.6 ps), and flat
timing across the hierarchy passes with setup +25.0 ps at SS and hold +9.8 ps at FF, as before.

Most of the hold buffers went away because the registers of one gate now stand close together behind
it, so neighbouring registers share more of the tree: hold repair after the tree found 674 endpoints
below its margin instead of 1,645, and global routing 393 instead of 1,185.

Not run or not judged
=====================

Since the gate copies change the netlist, sign-off's logic and layout groups that do not cost a
whole run were run once on top-clock-10 as well, each in an output folder of its own, and pass::

    PASS  structure    7 of 7 items passed, 24 s
    PASS  equiv        6 of 6 items passed, 34 s
    PASS  crossings    5 of 5 items passed, 46 s
    PASS  rtl          6 of 6 items passed, 52 s
    PASS  placement    4 of 4 items passed, 16 s
    PASS  routing      6 of 6 items passed, 167 s
    N/A   antenna      the kit has no antenna rules

* No whole sign-off run was made. Function, gate-level simulation, power, drop, grid, DRC, LVS,
  the SDC and exception checks, levels and record were not run on top-clock-10, and the README's
  table still gives the figures of top-route-6.
* The tree-stage figures are the placement estimate and carry the tree builder's own variation
  of up to 40 ps for small changes of the taps (see above).
* The 7,103 hold buffers of top-clock-1 are those of the current flow rebuilt here; the routing
  record's 4,150 belong to top-route-3.
* The project's own scan shift, reset and target checks were not rerun. Its port-register check
  and flat timing were, and pass (see above).
* The clock breakdown report judges nothing and has no test of its own. It stops with an error
  where a clock net has no driver or the timer lacks a pin or an arrival.

With the other closure work merged
==================================

The adopted tree was then built together with the top's five core scan chains, the extraction that
sign-off uses and the top's 10 ps hold margin (run hold-3 of the hold record), and judged by a whole
sign-off run, which passes (run record of the whole sign-off runs). On that layout the project's own
port clock check fails in the functional mode, 7 of 11 items::

    FAIL boundary_query: worst top register against a partition's pin plus latency +27.9 ps (u_query_broadcast.query_chunk_n[251] against u_partition_2) (bound 20 ps)
    FAIL boundary_refill: +39.0 ps (u_refill_router.g_bus[1].data_n[101] against u_partition_3)
    FAIL boundary_score: +30.5 ps (u_score_collect.input_valid[2] against u_partition_2)
    FAIL spread/core_clk: 1259 port sinks from 400.3 to 441.4 ps, spread 41.1 ps (bound 40 ps)

On top-clock-10 it had passed on the router's own extraction, which reads the clock trunks lighter.
The partitions' pins and their view latency sit at 399 to 424 ps on the extracted wires, and
column 1's two partitions are the earliest, because their tap is reached first and its driver
stands closest to the pins. The registers on each partition's boundary wires spread over about
40 ps around their partition.

Delay cells in front of partitions' clock pins, placed after the tree beside the taps, were tried
in scratch builds. None passes the check:

=========================================  ================  ================  ================  ==========
Delay cell                                 query             refill            score             spread
=========================================  ================  ================  ================  ==========
none (adopted)                             +27.9 ps          +39.0 ps          +30.5 ps          41.1 ps
BUFx4f LVT on all eight, unplaced          -32.7 ps          -42.5 ps          -32.1 ps          45.1 ps
BUFx4f LVT on all eight, beside the tap    -31.8 ps          -45.4 ps          -32.0 ps          48.0 ps
BUFx2 LVT on all eight, beside the tap     -43.2 ps          -54.2 ps          -45.2 ps          56.9 ps
BUFx4f LVT on column 1 only                -25.7 ps          +24.5 ps          +25.1 ps          40.9 ps
BUFx3 LVT on column 1 only                 -23.4 ps          +25.1 ps          +25.4 ps          36.4 ps
=========================================  ================  ================  ================  ==========

A shift of a whole partition moves its worst pair from one end of its registers' spread to the
other, so the check needs the boundary registers of each partition within about 40 ps of each
other and centred on it, which the tree builder's balancing does not give. The check stays a
listed miss in ``signoff/pending``. Sign-off's own clocks check, which holds the port registers to
30 ps of the mean, passes, and flat timing across the hierarchy passes at setup +21.0 ps and hold
+8.8 ps.
