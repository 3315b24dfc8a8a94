=========================
Whole sign-off runs
=========================

Both levels were built from a clean build folder with the committed Makefile and judged by whole
``signoff run`` passes, the partition first, since the top's levels check needs the partition's
own verdict on the same GDS. The final runs give SIGNOFF PASS at both levels::

    SIGNOFF PASS score_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS selenge_idx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both final runs were made with ``--record``, and their figures stand in ``runs/signoff.csv``.

Runs
====

=================  ==================  =======  ==========================================  ========
Run                Layout              Commit   Failed checks                               Time
=================  ==================  =======  ==========================================  ========
partition, 1st     route-4             fe2d1f2  mutants (25 of 30, at least 85%)            13 min
partition, 2nd     route-4             aa0b828  none: SIGNOFF PASS                          13 min
top, 1st           top-route-4         9e693ae  structure, crossings, ir, levels, record     25 min
top, 2nd           top-route-5         90ef43b  levels, record                              25 min
top, 3rd           top-route-6         1990534  none: SIGNOFF PASS                          25 min
=================  ==================  =======  ==========================================  ========

The partition's layout is route-4 throughout. Rebuilt on this machine from the same scripts, it
came out with the same DEF, byte for byte, and the same sign-off figures as before: +45.4 ps of
setup at SS and +6.3 ps of hold at FF (``refill_address[4]`` to ``address[4]``).

Partition
=========

The first whole run failed only its mutants, at 25 of 30 (83.3%). The five survivors changed clock
gate enables, bit 41 of a weight product, or a macro's clock gate in reset. The bench now scores a
tile of subnormal keys and one of large keys, which catches the product bit and the low bits of the
dot product (run record of the bench's mutants and coverage). The second run caught 27 of 30 (90%)
and 15 of 20 in control logic (75%). The partition's drop is 0.28% of its 0.7% share, its power on
the workload 46.08 mW, and its coverage 100% of lines and branches.

Top
===

The first top run failed four checks besides the record:

* structure: 32 AHB inputs that the register file does not read (``ahb_haddr[1:0]``,
  ``ahb_hsize``, ``ahb_htrans[0]``, ``ahb_hwdata[31:6]``). The interface says every access is a
  32-bit word access and only six bits of ERROR are writable, so they are listed under
  ``[[allow]]`` with that reason.
* crossings: no ``[[crossing]]`` entries had been written for the top. The status levels, the
  four-phase error and count handshakes, the core reset's synchronizer and the count snapshot are
  now listed, and all five items pass.
* ir: 2.83% on VDD against the top's 2.3% share, at the middle of ``u_partition_5``. Sign-off
  draws each partition's current at the middle of its M6 straps, and the grid stood 4 um and 13 um
  away from that line. The M7 and M9 pairs now stand over the partitions' middles (run record of
  the top's supply grid), and the drop is 1.59%.
* levels: the partition's own run had not passed yet.

The second run (top-route-5) passed all of those, with the partition's second run in place, but
read the worst setup path at +3.3 ps, where the flow had read +31.8 ps:

=====================  ===============  ===============
Part of the path       Flow             Sign-off
=====================  ===============  ===============
Launch clock           601.8 ps         635.9 ps
Data, 16 repeaters     706.9 ps         729.0 ps
Capture clock          365.2 ps         392.7 ps
Slack                  +31.8 ps         +3.3 ps
=====================  ===============  ===============

The path is a refill data bit from ``u_refill_router`` to ``u_partition_6``, the far column, along
the edge channel. Sign-off's delays are 3 to 7% longer over the whole path, clocks included, with
the same derates. The threshold recovery had swapped every cell on it that kept 30 ps, so it sat
on the recovery's floor. The recovery now keeps 30 ps above the setup margin (a floor of 50 ps in
the flow), and top-route-6 reads +23.1 ps at sign-off on the same path, with SLVT at 5.0% of the
top's logic cells (2.3% on top-route-4 and 3.5% on top-route-5).

top-route-6
-----------

=====================================  ===============================================
Figure                                 Sign-off, top-route-6
=====================================  ===============================================
Setup, worst mode and corner           +23.1 ps (refill data to ``u_partition_6``)
Hold, worst                            +9.7 ps (``u_query_buffer`` at FF)
Clock latency and skew, ``core_clk``   595 ps mean, 43.8 ps skew, 24.3 ps at port registers
Power on the workload, TT              382.1 mW (8 x 46.08 mW partitions)
Drop                                   1.59% VDD, 1.58% VSS (share 2.3%)
Die, core                              505.24 x 318.33 um, 503.06 x 316.17 um
Placed cells, top                      40,679 (18,582 logic cells after synthesis)
Wire                                   640,582 um on M2 to M7
Mutants                                28 of 30, 19 of 20 in control logic
Coverage                               100% of lines and branches
DRC                                    0 markers outside the 14 rules that stock blocks break
=====================================  ===============================================

From a clean checkout
=====================

``make THREADS=8 signoff`` on a fresh clone of commit 6e1be17, with an empty home folder, built
both levels to GDS and ran both whole runs and the own checks in 34.5 minutes. This time the record
check compared the figures with ``runs/signoff.csv``, and both levels passed it::

    SIGNOFF PASS score_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS selenge_idx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed as well.

Second closure pass
===================

The second closure pass changed the top's clock structure, its scan chains, its hold margin and
the extraction that the flow times on, and the lock gained the frozen outlines as die-area goals.
Both levels were judged again by whole runs with ``--record`` (``make signoff SIGNOFF_ARGS=--record``
at commit 4b60df8), the partition as route-5 and the top as top-route-11::

    SIGNOFF PASS score_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS selenge_idx: 30 passed; not applicable: frozen, antenna, rebuilt, record

The partition's layout is that of route-4, and its figures did not move. The goals check now judges
the die area at both levels, and the faults check plants the project's three faults at each level
(run record of the hand-off).

=====================================  =======================  =============================
Figure (top)                           top-route-6              top-route-11
=====================================  =======================  =============================
Setup, worst mode and corner           +23.1 ps                 +21.7 ps
Hold, worst                            +9.7 ps                  +8.7 ps (FF)
``core_clk`` latency SS, TT, FF        595, 434, 341 ps         422, 321, 264 ps
Clock skew, port registers             43.8 ps, 24.3 ps         41.2 ps, 17.6 ps
Longest scan chain                     6,647 flops              1,330 flops
Placed cells, top                      40,679                   33,115
Cell area, top                         5,688.7 um2              5,105.7 um2
Wire                                   640,582 um               608,012 um
Power on the workload, TT              382.1 mW                 381.8 mW
Drop                                   1.59%                    1.59%
Mutants                                28 of 30, 19 of 20       28 of 30, 19 of 20
=====================================  =======================  =============================

Of the own checks that ``make signoff`` runs afterwards, all pass but the top's port clock check
in the functional mode, which is listed in ``signoff/pending`` (run record of the top's clock
structure). Flat timing reads setup +21.0 ps and hold +8.8 ps. The partition's DRC was also run on
another draw of windows (``--only drc --seed 2``) and passes.

Not checked
===========

* The top is timed by the partition's Liberty views, so paths inside the partitions are judged
  only by the partition's own run and by the flat timing own check.
* Timing into and out of ``fakeram_256x64`` rests on its typical view with a 10% derate, and its
  power on its Liberty figures: sign-off notes both as estimates.
* The DRC deck ran on 36 of the partition's 165 windows and 327 of the top's 1,632, as sign-off
  draws them; other draws (``--seed``) were not run. Markers in the rules that stock blocks break
  too (11,720 in the partition, 162,328 in the top) are not judged.
* The GDS carries its write time, so a rebuilt partition GDS differs from the one the partition's
  run judged, and the top's levels check then fails until that run is made again. ``make signoff``
  builds and judges in that order. The GDS merge has since been changed to write zero time stamps
  (run record of reproducible GDS).
