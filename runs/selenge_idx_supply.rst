==========================================
selenge_idx, early static drop of the grid
==========================================

The top's M8 and M9 straps and its feed points were sized from early static drop runs
(``make drop-selenge_idx``) on the database after the clock tree. Each run loads the typical
corner (0.70 V), prices M8 and M9 at 0.4 ohm a square, gives each partition 65 mW and the top's
own cells what the timer estimates at an activity of 0.1, and feeds each net at chosen crossings of
its M9 and M8 straps. The RTL is that of commit 9c6163a. One run takes 3 s.

Runs
====

drop-1 and drop-2 ran on the tree of top-route-1, with the grid that the floorplan had before
(M8 and M9 of 1.6 um on a 32.4 um pitch). drop-3 to drop-6 ran on the same netlist and
placement with the new straps, before the scan chains were reordered on the tree. drop-7 is the
adopted grid on the layout of top-route-3.

=======  ===========  ============  ==================================  ========  ========  ========
Run      Straps       Feed points   Pattern of one net's points         Top       VDD       VSS
=======  ===========  ============  ==================================  ========  ========  ========
drop-1   1.6 / 32.4   80 a net      32.4 x 64.8 um                      38.0 mW   2.95%     2.85%
drop-2   1.6 / 32.4   160 a net     32.4 x 32.4 um                      38.0 mW   1.96%     1.95%
drop-3   1.6 / 16.2   80 a net      32.4 x 64.8 um                      38.0 mW   2.66%     2.51%
drop-4   1.6 / 16.2   160 a net     32.4 x 32.4 um                      38.0 mW   1.60%     1.54%
drop-5   2.0 / 16.2   160 a net     32.4 x 32.4 um                      38.0 mW   1.49%     1.39%
drop-6   2.0 / 16.2   310 a net     16.2 x 32.4 um                      38.0 mW   1.40%     1.26%
drop-7   1.6 / 16.2   160 a net     32.4 x 32.4 um                      37.1 mW   1.53%     1.52%
=======  ===========  ============  ==================================  ========  ========  ========

Straps are width and pitch in um. The drops are the worst at any cell's or partition's supply
pin, against the top's share of 2.3% (16.1 mV). drop-7 reads::

    partitions 65.0 mW each, supply 0.700 V, feed points on every 2 M9 and 2 M8 straps
    VDD: 160 feed points, worst drop 10.7 mV (1.53% of 0.70 V) at rebuffer6587 at (500.5800, 198.4500)
    VSS: 160 feed points, worst drop 10.7 mV (1.52% of 0.70 V) at rebuffer6752 at (500.2830, 210.0600)

In drop-4 the worst partition pin read 7.8 mV (VDD) and 7.9 mV (VSS), the column channels 7.9 mV,
the west region 5.7 mV and the east region 11.2 mV. Every run found its worst cell at the east edge,
where the sorter and the merger stand densest, so once the feed points are close the rest of the
drop lies in the east region's own rails and M5 and M6 straps.

The first try fed VDD at five rows of points and VSS at four, which read 2.90% and 5.13%; the
points of both nets now sit on the same number of rows.

Sign-off's grid and macros groups, run once on the layout of top-route-3 with the feed points in
the sign-off configuration, pass::

    PASS  grid         7 of 7 items passed, 98 s
    PASS  macros       7 of 7 items passed, 115 s

Not checked
===========

The power is the plan's, not a workload's: the partitions are not simulated, and the top's cells
run at a flat activity. Sign-off's drop check, which takes the workload's power and the feed points
listed in the sign-off configuration, was not run here. Current density is not judged by any
check, and no decap cells were placed for drop.

Sign-off's drop on the routed top
=================================

The first whole sign-off run of the top (layout of commit 9e693ae, run top-route-4) failed its
drop check, with each partition at the sign-off run's 46.08 mW and the top's own cells at the
workload's 13.5 mW (382.1 mW in all)::

    FAIL  ir           0 of 2 items passed, 632 s
            fail drop/VDD: 2.8349 % (at most 2.3), 19.8 mV at u_partition_5 (311.799, 82.557)
            fail drop/VSS: 2.7147 % (at most 2.3), 19 mV at u_partition_4 (311.799, 236.247)

The top's own cells were no worse than 6.5 mV, so the drop lay between the feed points and the
partitions. The current report shows where: sign-off draws a partition's current at the middle of
each of its M6 straps (x = 311.799 for ``u_partition_5``), and not along them. Each strap then
carried about 1.6 mA sideways over 4.3 um of M6 to the nearest M7 pair, and the M8 straps carried
up to 2.4 mA over 10 um from the fed M9 column at x = 298.5 to that pair. The early drop runs
spread the partitions' current over their pins and read 1.1% there, so they missed this.

The M7 and M9 pairs are now spaced from the partitions' placed columns, so that one M7 pair and
one fed M9 pair stand over the middle of every partition. Eleven M7 pairs and eight M9 pairs fit
into the step of 118.272 um between columns (10.752 um and 14.784 um), and every second M9 pair
is fed, which makes 170 feed points a net. M8 keeps its 16.2 um pitch.

===========  ========================================  =======  =======  ===================
Run          M7 and M9 pairs                           VDD      VSS      Worst place
===========  ========================================  =======  =======  ===================
top-route-4  10.8 and 16.2 um, on the core's grid      2.83%    2.71%    ``u_partition_5``
drop-8       M7 only over the partitions' middles      2.26%    2.29%    ``u_partition_5``
drop-9       M7 and M9 over the partitions' middles    1.59%    1.58%    ``u_partition_5``
===========  ========================================  =======  =======  ===================

The last two were sign-off runs of the power and drop checks alone, on a configuration that
stated each partition's power (46.08 mW, its own run's figure) and, for drop-9, the new feed
points; a run of those checks alone does not read the partition's power from its own run. The
early drop run on the new grid (65 mW a partition, the top's cells at an activity of 0.1) reads
2.15% on VDD and 2.33% on VSS at the east edge, where its flat activity puts about three times
the workload's power into the top's own cells.

The early run draws the partitions as sign-off does
===================================================

The early run set each partition's power on its instance, and the solver then took the partition's
current at every via along its M6 straps. Along the strap of ``u_partition_5`` at y = 85.257 um on
top-route-4's grid, each M6-to-M7 via carried about 0.1 to 0.2 mA and the strap between them less
than 0.1 mA, so the straps carried almost nothing sideways. Sign-off takes the current at the middle
of each strap, and its M6 then carries it to the nearest M7 pair.

The drop script (commit 8822a39) now models that for the session alone. Each partition's straps
become plain wires of their nets, its own supply pins are let go, and a stand-in of the same
outline draws its power. The stand-in's supply pins are squares of the strap width at the middles
of the partition's 26 straps of each net, and its LEF is written from the partition's own pins
into the run's report folder. The report now also names the worst partition pin of each net. A
stand-in placed 2 um off the straps leaves its pins unconnected, and the run then stops with an
error. ``DROP_PARTITION_POWER`` now defaults to 46.08 mW, the partition's own sign-off power, which
is what sign-off's drop check counts for each copy. The plan's 65 mW, for which the grid was first
sized, was the default before.

To see the old grid again, a scratch copy of commit 9e693ae was built up to its clock tree. Up to
that stage its RTL and scripts differ from the adopted ones only in the M7 and M9 pitches and
offsets of the top's floorplan. The new script ran on that tree with 46.08 mW a partition, and wrote
the same 160 feed points a net that the sign-off configuration of that commit lists. It reads::

    partitions 46.1 mW each, supply 0.700 V, feed points on every 2 M9 and 2 M8 straps
    VDD: 160 feed points, worst drop 21.3 mV (3.04% of 0.70 V) at u_partition_5 at (311.7990, 82.5570)
    VSS: 160 feed points, worst drop 20.5 mV (2.93% of 0.70 V) at u_partition_4 at (311.7990, 236.2470)

These are the partitions and the places where sign-off found its worst drop on top-route-4. On
the adopted grid (the top built at commit f52e446, 170 feed points a net) it reads::

    VDD: 170 feed points, worst drop 14.7 mV (2.09% of 0.70 V) at rebuffer6900 at (500.8500, 208.7100)
    VDD: partitions at most 13.9 mV (1.98%) at u_partition_7 at (430.0710, 82.5570)
    VSS: 170 feed points, worst drop 15.9 mV (2.27% of 0.70 V) at rebuffer6839 at (500.3640, 208.9800)
    VSS: partitions at most 13.9 mV (1.98%) at u_partition_6 at (430.0710, 236.2470)

=======  ============  =========================  ==============  ==============  ===============
Run      Grid          Partition current          Partitions      VDD             VSS
=======  ============  =========================  ==============  ==============  ===============
drop-10  top-route-4   at every via of a strap    46.08 mW        0.81% (2.16%)   0.80% (1.81%)
drop-11  top-route-4   at the strap middles       46.08 mW        3.04%           2.93%
drop-12  adopted       at every via of a strap    46.08 mW        0.97% (2.13%)   1.00% (2.31%)
drop-13  adopted       at the strap middles       46.08 mW        1.98% (2.09%)   1.98% (2.27%)
drop-14  adopted       at the strap middles       65 mW           2.79%           2.79%
=======  ============  =========================  ==============  ==============  ===============

The figures are the worst partition pin, and in parentheses the worst pin of all where that is a
cell of the top, always at the east edge. Each run takes 4 s. Against sign-off:

===========  =======================  =====================  ======================
Grid         Sign-off (VDD, VSS)      Early run, before      Early run, now
===========  =======================  =====================  ======================
top-route-4  2.83%, 2.71%             0.81%, 0.80%           3.04%, 2.93%
adopted      1.59%, 1.58% (drop-9)    0.97%, 1.00%           1.98%, 1.98%
===========  =======================  =====================  ======================

The early run now fails the old grid and passes the adopted one, as sign-off did, and it reads 0.2
to 0.4 points above sign-off at the partitions. The top's own cells, which it runs at a flat
activity of 0.1 (38.1 mW against the workload's 13.5 mW), do not explain the gap: at an input
activity of 0.03 (26.8 mW) the partitions read the same to 0.1 mV. Pricing M8 and M9 at the
extraction rules' 8.4 and 8.9 ohm/um instead of 10 lowers the partitions by 0.06 to 0.12 points. The
rest was not traced. The early run works on the tree's database, not the routed one, and its current
report has no node at a strap's middle: the current enters at the vias on either side of it.

At the plan's 65 mW a partition (drop-14), the partitions read 2.79%, above the top's 2.3% share.
Between drop-13 and drop-14 the drop grows by about 0.3 mV a milliwatt, so in this model the grid
holds the share up to about 53 mW a partition. The east edge's cells read 2.27% on VSS at the
flat activity, 0.03 points under the share.

Not checked by the early runs
=============================

Sign-off's drop check was not run on these trees, and the routed top was not analysed by the early
run. The experiments with the activity and the M8 and M9 resistance ran on scratch copies of the
script and are not in the table.
