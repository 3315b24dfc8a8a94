=====================================
Release 1.2, layouts of both levels
=====================================

Release 1.2 re-implements both levels with the function of release 1.1, in build folders of their own
(``make`` builds it by default; ``RELEASE=1.0`` builds releases 1.0 and 1.1). The breakdown of
release 1.1 (run breakdown-1) showed where the cells and power went: 1,540 hold buffers a partition
and 1,705 at the top, 6.8 mW of the top's 13.2 mW in repair buffers, and, of each partition's
46.08 mW, 38.18 mW in the key macros. This record covers the runs that set the flow of release 1.2.
Each run was judged on the flow's own extraction of its routed layout (``flow/extract.tcl``, as
sign-off extracts), timed one corner a session, and the top also by the project's port clock check
and flat timing. Sign-off's whole runs of the result are in the release record.

Hold
====

Release 1.1 repaired hold at the clock tree stage and after global routing only, on estimated wires,
with a margin of 15 ps (10 ps at the top). Release 1.2 keeps 5 ps on the estimates and gives the last
word to a repair on the extracted wires after detailed routing (``flow/hold_budgets.tcl`` and
``flow/hold_recovery.tcl``):

#. four sessions (SS and FF, functional and shift mode) write each hold buffer's delay and the hold
   slack of every endpoint behind it,
#. a buffer goes when its delay at each corner fits the slack left, above the margin and a 2 ps guard,
   at every endpoint behind it, and those endpoints are charged with it; only its nets are routed
   again,
#. the layout is extracted again and hold is repaired to the margin, and only the new cells' nets are
   routed again.

The first two runs found why release 1.1 held so many buffers. After the removal, repair on the
estimated wires of the changed nets added 449 buffers where 254 had gone (r12-part-1). Done on a new
extraction it still added 446 (r12-part-2), and the router's log gave the cause::

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-9495] 673 endpoints meet hold too narrowly for coupling and variation. They are padded
    for up to 0.6 % of the area (3 % under skew on purpose) ...

The router's repair pads endpoints that already meet the margin. In release 1.1 that padding took
1,335 buffers at the partition's clock tree stage for 626 endpoints, and 606 buffers at the top's
global route for 30. Release 1.2 turns it off (a hook in ``tools/``), so the margins stand alone.
The partition keeps 8 ps after routing for what flat timing at the top adds inside it (4 to 6 ps).
Its spine and edge-channel inputs get a hold budget of 10 ps, derived in the integration notes from
the top's measured boundary.

The last change is the cell. Hold repair chose BUFx2 and BUFx4, about 13 ps each at FF, so a west
input of the top took four or five. Given the platform's hold buffers HB1xp67 to HB4xp67 (HB4xp67
gives about 35 ps at FF) beside them, repair took 47 of them and 1,194 buffers in all (r12-top-7).
Given them alone, it takes one or two a west input.

============  =============================================  ==========  ===========  ===========
Run           Settings                                       Hold        Hold at SS   Hold at FF
                                                             buffers
============  =============================================  ==========  ===========  ===========
release 1.1   partition, 15 ps on estimates, padding on      1,540       +13.5 ps     +6.3 ps
r12-part-1    5 ps, repair on estimates after removal        1,048, then +17.3 ps     +11.4 ps
                                                             -254 +449
r12-part-3    padding off, 6 ps after routing                559         +6.8 ps      +6.1 ps
r12-part-4    8 ps after routing                             616         +10.1 ps     +8.1 ps
r12-part-6    hold buffers HB1xp67 to HB4xp67 alone          277         +10.0 ps     +8.1 ps
release 1.1   top, 10 ps on estimates, padding on            1,705       +27.6 ps     +8.7 ps
r12-top-1     5 ps, 3 ps after routing, padding off          918         +26.4 ps     +3.8 ps
r12-top-6     as r12-top-1, clock alignment (below)          1,002       +23.9 ps     +3.7 ps
r12-top-7     HB cells beside BUFx2, 10 ps after routing     1,194       not read     +8.5 ps
r12-top-8     HB cells alone, 12 ps after routing            718         +30.9 ps     +11.0 ps
============  =============================================  ==========  ===========  ===========

Flat timing across the hierarchy decided the top's margin. On r12-top-6 the top alone met hold at FF
by 3.7 ps, and flat timing failed by 3.0 ps at ``u_west_port.beat_data[103]$_DFF_P_/D``. The input
delay of the west port counts from the mean clock arrival at the level's registers, and flat timing
takes the partitions' 21,248 registers into that mean, which at FF lies earlier than the top's own::

    271.8  271.8   clock network delay (propagated)
      0.0  271.8 v input external delay
    ...
    326.0  326.0   clock network delay (propagated)       (capture, late)

On r12-top-7 the gap was 8.7 ps (top +8.5 ps, flat -0.2 ps). The top's last repair therefore keeps
12 ps: 8.7 ps for that gap and 3 ps for the step to sign-off's extraction. On r12-top-8 flat timing
meets hold at FF by 4.7 ps.

Buffers against switching neighbours
====================================

The top's global route stage inserted 6,520 buffers in 6,456 nets, where 364 nets broke a slew
limit::

    [INFO RSZ-9972] Found 6644 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 6520 buffers in 6456 nets.

This is the router's own cure for wires that neighbours could disturb, which no limit of the slice
asks for and sign-off does not time. Release 1.2 turns it off (a hook in ``tools/``), and repair keeps
to the libraries' limits of slew and load. On r12-top-8 placement added 559 buffers where release 1.1's
had added 1,074, and the global route stage added one.

With the cure off, repair repeats some scan wires with a pair of inverters, and the scan reorder of
the top's clock tree stage stopped (``scan order: chain 16 does not end at scan_out_buffer_16``),
since it followed buffers only. It now follows inverters too; the scan shift check traces each
chain's inversions.

Clock tree to the boundary budget
=================================

The project's port clock check asks each top register on a partition's boundary wire to lie within
20 ps of the partition's pin plus its view's latency. In release 1.1 it failed with 39.0 ps (refill),
30.4 ps (score) and 27.8 ps (query). Two causes show on the extracted wires:

* The tree builder balances a partition's pin with the view's late latency (178 ps at an ideal edge
  at SS), while the partition's registers sit at the midpoint of early and late (163 ps). So every
  partition runs about 15 ps ahead of the top's registers.
* The columns differ by the load on their spine taps (206 sinks on column 1's, 22 on column 3's),
  by up to 13 ps after the first cause is taken out.

A buffer before each partition's clock pin, of whichever of eight buffers comes nearest, now sets the
pin plus the view's latency to the middle of the arrivals of that partition's boundary registers
(``flow/selenge_idx/clock_align.tcl``). It runs last, after hold and threshold recovery, since every
routing step before moves the clock wires by a few picoseconds, and in two passes: the second sizes
the first pass's buffers on their own extracted wires. On the tree's estimates at the clock tree stage
the partitions seemed 18 to 28 ps late, the opposite of what the extraction shows, so the alignment
cannot be done there.

The boundary registers also spread. With the tree's skew held to 40 ps, the query broadcast's
registers spread over 38 ps and the refill router's over 40, and no partition setting fits both
within 20 ps. At 15 ps (or 25, which gave the same tree) they spread over 30 and 16 ps.

============  ======================================  ==========  =========  =========  =========
Run           Tree                                    Latency     Query      Refill     Score
                                                      (SS, mean)  (20 ps)    (20 ps)    (20 ps)
============  ======================================  ==========  =========  =========  =========
release 1.1   skew 40 ps                              422.1 ps    +27.8      +39.0      +30.4
r12-top-1     skew 40 ps                              455.3 ps    +24.0      +33.7      +29.5
r12-top-2     skew 15 ps                              497.6 ps    +26.5      +30.1      +16.2
r12-top-3     skew 40 ps, no cures, pins set to the   440.4 ps    +21.2      +22.4      +12.3
              level's mean after detailed routing
r12-top-4     skew 15 ps, no cures, as r12-top-3      480.5 ps    +27.8      +17.8      +20.1
r12-top-5     pins set last, to their registers'      480.2 ps    +21.7      -12.6      -18.5
              middle, one pass
r12-top-6     as r12-top-5, two passes                480.2 ps    +18.6      -13.0      -18.4
r12-top-8     as r12-top-6, HB hold cells, 12 ps      473.8 ps    +15.4      -15.1      -16.2
============  ======================================  ==========  =========  =========  =========

On r12-top-8 the partitions' pins plus latency lie between 466.4 and 478.4 ps at SS (12.1 ps,
against 24.0 ps in release 1.1), the query broadcast's registers spread over 18.8 ps, every port
register lies within 19.7 ps of the level's mean, and the port registers spread over 27.7 ps against
40. The shift mode passes as well. The tighter tree costs
latency: 474 ps at SS against 422 ps, inside the own bound of 500 ps.

Power
=====

The macros take 305.5 mW of release 1.1's 381.8 mW (eight partitions at 32.0 mW of the
specification's estimate and 6.18 mW of the macro's own view), which no layout change moves. The
goal of 362.7 mW asks 19.1 mW of the other 76.3 mW, a quarter of it. Three measures were judged on
the routed layouts with ``scripts/power_estimate.tcl``, which reads sign-off's activity of release
1.1 by pin name (so cells that release 1.1 did not have take the activity that the timer propagates
to them; the figures set layouts of one netlist side by side):

==========================================  ================  ================  ===============
Measure                                     Partition cells   Top's own cells   Adopted
==========================================  ================  ================  ===============
release 1.1 (estimate of the same method)   13.99 mW          13.10 mW
hold repair, no cures, HB cells (final)     13.75 mW          11.83 mW          yes
power recovery at global route (r12-part-5) 13.84 mW          not run           no: 0.04 mW,
                                                                                92 cones rebuilt
tree skew 40 ps at the top (r12-top-3)      as final          11.70 mW          no: fails the
                                                                                port clock check
==========================================  ================  ================  ===============

The estimates agree with sign-off's figures of release 1.1 within 0.1 mW (14.08 and 13.18 mW). On
them the slice comes to about 378.6 mW, 0.8% under release 1.1, so the goal is missed; sign-off's
figure is in the release record. Power recovery resized 1,079 cells and rebuilt 92 cones of logic
for 0.04 mW, and was not kept.

Not run or open
===============

* The estimates are not sign-off figures, and the measures that they judged were judged on one
  workload.
* Clocking the west port's registers earlier than the level's mean, which would take most of the
  top's remaining hold buffers, was not tried: the port registers' spread of 27.7 ps leaves 12 ps.
* The repeaters of the broadcast and refill wires (4.9 mW of the top's cells) were not planned anew.
