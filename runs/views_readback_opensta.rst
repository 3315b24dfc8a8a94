=================================
Timing views read back in OpenSTA
=================================

The views of release 1.1 pass their read-back in the router's timer, but read back in OpenSTA on
both sides the top's SS view lay up to 21.6 ps from the layout at 40 of 1,221 port times (the setup
and hold of ``scan_in``, ``west_data`` and ``west_last`` bits, and of ``ahb_hwdata[5:0]``). Run
readback-sta-1 found two causes. Only the first was in the read-back, and it is fixed there. The
second is a real difference between the two timers, on the safe side of the view.

What was run
============

Every file came from the release run of 1.1 (a fresh clone of f9cc610): the hand-off of both
levels (``11_eco.v`` and ``11_eco.spef`` at the top, the same files as ``build/handoff/``), the
partition's views and the platform's libraries, copied to a scratch build. The read-back targets
ran there with ``-o`` on every copied file, so that nothing was rebuilt:

* ``make readback-score_partition readback-selenge_idx``, in the router's timer and with
  ``READBACK_CMD="sta -no_splash -exit"``, once with the read-back of commit 14f3137 (before) and
  once with commit fcb9b9e (after), all four cases of both levels;
* ``make test-readback`` after the change;
* at the top at SS, single changes of the layout's session with the wrapper of 14f3137, in
  scratch scripts outside the repository, and full path reports in both timers through every port
  of the 40 port times.

Every session ran on one thread, two at a time. An OpenSTA session of the top took about two
minutes.

Cause
=====

The views read the same in both timers, to 0.001 ps at every port time. The layout did not. At
the 40 port times we compared, between the two timers' layout sessions, the items below. The clock
and the checks agreed, the load did not:

========================================  ============================================================
Item                                      Router's timer against OpenSTA
========================================  ============================================================
Clock arrival at the endpoint             within 0.08 ps late and 0.09 ps early
CRPR                                      0.00 ps in both, since each path starts at a register
                                          clocked by the wrapper's own ideal clock
Library setup and hold                    within 0.04 ps, but the setup of ``scan_in[17]`` and
                                          ``west_data[107]`` (9.0 and 11.0 ps), whose D pins saw a
                                          faster edge in OpenSTA
Derates                                   every cell and wire alike (see the runs without derates)
Driving cell                              none in the wrapper's SDC, the wrapper's ``DFFHQNx1``
                                          drives every input in both
Load on that register (scan, west)        1.48 to 5.88 fF against 0.36 to 0.61 fF
Slew at that register (scan, west)        40.5 to 98.7 ps against 22.8 to 29.1 ps
Load on that register (write data)        0.46 to 0.61 fF against 0.37 to 0.51 fF
========================================  ============================================================

The layout's session read the top's SPEF onto the block with ``read_spef -path u_block``. A port
net then has its driver outside the level. The router's timer puts the net's capacitance on the
wrapper register's net, the view holds it as the pin's capacitance (5.5703 fF at ``scan_in[20]``,
the SPEF's 5.059 fF and the buffer's pin), and OpenSTA leaves it off. OpenSTA says so:

.. code-block:: text

    Found 614 partially unannotated drivers.

    Net launch_scan_in_20_
     Pin capacitance: 0.3651-0.5114
     Wire capacitance: 0.0000

The register of ``scan_in[20]`` then switched in OpenSTA with a 27.8 ps edge in place of 79.9 ps,
and the first buffer (``load_slew8212``) took 56.5 ps in place of 76.0 ps. The read-back subtracts
the register's own delay, but not the edge it hands on, so the rest of the path came out 18.2 ps
(hold) to 19.9 ps (setup) faster. The largest port nets are those of ``scan_in[20]``,
``west_data[107]`` and ``scan_in[17]`` (5.1, 5.4 and 3.4 fF in the SPEF).

The write data bits are the other cause. ``ahb_hwdata[1]`` drives ``B2`` and ``B3`` of the
``OA332x1`` ``_29794_`` through its input buffer, and bits 0 and 2 to 5 do the like. The router's
timer takes two pins that carry one signal as switching together, and OpenSTA times one pin at a
time. On the hold path of ``ahb_hwdata[1]`` that gate took 23.5 ps in the router's timer and
37.0 ps in OpenSTA. The view was written by the router's timer, so it holds the joint switching.

Changing one thing at a time in the layout's session at SS moved the two timers' largest
difference at the 40 port times as follows:

====================================================  ====================  ====================
Layout's session                                      28 scan and west      12 write data
                                                      port times            port times
====================================================  ====================  ====================
as released (SPEF read with ``-path``)                19.28 ps              13.82 ps
OpenSTA with the SPEF's port capacitance set on the   0.25 ps               14.23 ps
wrapper's net
router's timer with joint switching off               19.28 ps              0.65 ps
both                                                  0.25 ps               0.06 ps
no derates in either timer                            19.08 ps              14.55 ps
OpenSTA with CRPR off, against OpenSTA with it on     0.00 ps               0.00 ps
====================================================  ====================  ====================

Fix
===

``scripts/view_readback.py`` now writes the level's SPEF again for the wrapper: every name of the
level goes under ``u_block``, and each port net becomes the wrapper's net, with the port's node on
the pin of the register that drives or captures it. The layout's session reads that SPEF at the top
of the wrapper, so both timers see each port net with its resistance and capacitance from the
register. The session also takes an output's arrival from the path's last point where the path end
has none, as in OpenSTA, and ``READBACK_CMD`` names the timer. The views were not changed.

Results
=======

Largest difference of an input time and of an output time, view minus layout, with the port times
beyond the bound:

===============  =============================  =============================  =============================  =============================
Case             Router, before                 Router, after                  OpenSTA, before                OpenSTA, after
===============  =============================  =============================  =============================  =============================
partition SS     +2.54 in, +3.74 out; pass      +0.72 in, +0.58 out; pass      -14.83 in, +4.76 out; 35       +0.77 in, +0.80 out; pass
partition TT     +2.68 in, +3.67 out; pass      +0.29 in, +0.35 out; pass      -10.28 in, +4.39 out; 25       +0.37 in, +0.57 out; pass
partition FF     +2.67 in, +3.63 out; pass      +0.29 in, +0.37 out; pass      -6.06 in, +4.25 out; 11        +0.28 in, +0.50 out; pass
top SS           -2.33 in, +2.20 out; pass      -1.41 in, +1.46 out; pass      -21.61 in, +3.19 out; 40       +14.03 in, +1.76 out; 12
top TT           -2.26 in, +1.71 out; pass      -1.08 in, +0.94 out; pass      -16.08 in, +2.34 out; 27       +9.97 in, +1.21 out; 9
top FF           -2.15 in, +1.72 out; pass      -0.71 in, +0.95 out; pass      -10.67 in, +2.15 out; 15       +7.69 in, +1.13 out; 6
===============  =============================  =============================  =============================  =============================

The router's figures before are those of the release run of 1.1. The shift mode read back in the
router's timer as at SS, to 0.01 ps, before and after. After the change every port time that
OpenSTA puts beyond the bound is the setup or hold of ``ahb_hwdata[5:0]``. There the view asks
6.2 to 7.0 ps more setup and 13.2 to 14.0 ps more hold at SS than OpenSTA's timing of the layout.
With joint switching off in the router's timer as well, the two timers' layout sessions agree
within 0.42 ps at all 1,221 port times. ``make test-readback`` passed: the spoiled outputs fail by
40.75 ps (partition) and 64.81 ps (top), the short setup of ``ahb_hsel`` by 20.76 ps, and the
wrapper stops on a SPEF whose ``query_chunk[57]`` net names the port ``query_spare``:

.. code-block:: text

    view_readback: .../foreign/score_partition.spef line 83975: port query_spare is not a port of the view

Not checked
===========

No sign-off run was made, and ``make own-checks`` and ``make handoff-check`` were not run whole. No
view was written with joint switching off, so whether such a view would agree with OpenSTA and
miss the router's timer by the same 14 ps is inferred, not seen. In the shift mode OpenSTA leaves
the D pins of the scan flops unchecked with ``scan_en`` held at 1 (seen at ``chunk[0]`` of the
partition), so the functional inputs have no path in its layout session. That case fails in
OpenSTA before and after (578 port times of the partition and 1,028 of the top after) and was not
studied further. A chip timed flat in OpenSTA that reads the top's SPEF with ``-path`` would lose
the port nets' capacitance as the read-back did. That was not tried on a chip netlist.

On release 1.2 (run readback-sta-2)
===================================

The issue of release 1.2 asks for the cause on the top of release 1.2. Run readback-sta-2 read the
hand-off of release 1.2 back in OpenSTA (``make -k readback-score_partition readback-selenge_idx
READBACK_CMD="sta -no_splash -exit"`` on the layouts of r12-part-6 and r12-top-8, with the
read-back of this record's change, one thread a session, two at a time). The result is the one
above:

=========  =====================  =====================  ========================================
Case       Partition              Top                    Top's misses, all at ``ahb_hwdata[5:0]``
=========  =====================  =====================  ========================================
SS         870 port times pass    12 of 1,221 beyond     setup 6.99 to 10.85 ps, hold 13.95 to
                                                         16.89 ps less in OpenSTA
TT         870 port times pass    12 of 1,221 beyond     setup 5.06 to 7.64 ps, hold 9.96 to
                                                         11.86 ps
FF         870 port times pass    12 of 1,221 beyond     setup 3.47 to 5.40 ps, hold 7.65 to
                                                         8.98 ps
shift      578 of 292 beyond      1,032 of 207 beyond    no path in OpenSTA's layout session
=========  =====================  =====================  ========================================

So on release 1.2 too, every port time that OpenSTA puts beyond the bound is the setup or hold of
a write data bit that reaches two pins of one gate, where the view is on the safe side of
OpenSTA, and the shift mode does not compare in OpenSTA. The joint-switching setting was not
changed in this run, so the cause at these six bits on release 1.2 is taken from the run above, not
seen again. The router's timer, which the own checks of the release run use, is in the run record
of release 1.2.
