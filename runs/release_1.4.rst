===========
Release 1.4
===========

Release 1.4 is the partition of ``score_partition_r14`` with the top after ECO 2
(``selenge_idx_eco2``), on the base that lays release 1.3's grade out again with spare cells and
the partition's new input model (run record of release 1.4's base and ECO 2). Its release runs
were made from clean clones beside the project's other folders, with an empty HOME and nothing in
``build/``, on 7 threads for each whole run::

    make RELEASE=1.4 THREADS=7 signoff SIGNOFF_ARGS=--release
    make RELEASE=1.4 THREADS=7 handoff handoff-check

The first command builds both levels of the base and ECO 2 from nothing, runs ``signoff run
--release`` whole on ``score_partition_r14`` and then on ``selenge_idx_r14`` and
``selenge_idx_eco2`` side by side, and then every own check on the partition and the top after
ECO 2, the breakdown and the rebuild of releases 1.0 to 1.3 (``make own-checks-release``).

Release run release-6 (commit fefeb3e)
======================================

=====================================  =========================  ==============================
Command                                Time                       Result
=====================================  =========================  ==============================
``make RELEASE=1.4 ... signoff``       96.0 min (beside CI)       exit 2: three SIGNOFF PASS,
                                                                  one own check failed
``make RELEASE=1.4 ... handoff         70 s                       exit 0
handoff-check``
=====================================  =========================  ==============================

The verdicts::

    SIGNOFF PASS score_partition_r14: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS selenge_idx_r14: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS selenge_idx_eco2: 32 passed; not applicable: antenna, rebuilt

All three configurations are signed off with ``--release``, so nothing stood open. The record
check compared each run's figures with ``runs/signoff.csv`` (sign-off-r14-1) and passed, and the
routed DEFs, GDS and partition views of the release run equal those of the project's build byte
for byte.

One own check failed. The breakdown knew no kind for the spare cells and failed ``kinds/names``
at both levels (100 instances of the partition and 432 of the top, all named ``spare_*``). Commit
1c0dfb2 gives them a kind of their own, and the breakdown then passes on the same layouts, with
power, placed cells and hold buffers adding up to sign-off's figures (``make RELEASE=1.4
breakdown`` in the project's build). Every other own check passed:

* scan shift: 2 of 2 chains of the partition and 22 of 22 of the top after ECO 2;
* the floorplan and chain check of the routed top: 6,786 of 6,786 scan flops on a chain and the
  27 spare flops off them;
* flat timing across the hierarchy in both modes at SS and FF on the register paths: setup
  +21.0 ps at SS (``u_batch_sorter``), +26.3 ps into a partition (``u_partition_7``'s refill
  data), hold +8.2 ps at FF (inside ``u_partition_0``);
* control outputs known after reset on ECO 2's RTL (4,953 core and 1,981 fabric cycles);
* the targets: SLVT 8.0% and 5.2% of logic cells, 157 and 656 hold buffers against 1,000, the
  channels, layers, pin sides and no 256x128 macro;
* the port clock check in both modes: the partition's port registers within 5.6 ps of the view,
  the top's boundary at +12.6 (query), +14.2 (refill) and -13.8 ps (score) against 17.3 ps, its
  core port registers spread 23.7 ps against 36.4, level mean 422.3 ps;
* the withdrawn-macro check of the sources, the hand-off, the routed DEFs and the platform copy;
* the views of both levels read back in the router's timer at SS, TT, FF and in the shift mode
  (870 port times of the partition and 1,221 of the top, each within the bound);
* the rebuild of releases 1.0 to 1.3::

      PASS check-release-1.0: every file equals release 1.0's
      PASS check-release-1.1: every file equals release 1.1's
      PASS check-release-1.2: every file equals release 1.2's
      PASS check-release-1.3: every file equals release 1.3's

The hand-off wrote 22 files of release 1.4 into ``build/handoff_r14/`` (both levels' GDS, LEF,
Liberty at SS, TT and FF, netlists with and without supply, SPEF, SDC by mode, and
``strip_platform.sh``, which removes the withdrawn macro from the platform) and passed
``handoff-check``: ``PASS check_readme: build/handoff_r14/README.txt is the README of release
1.4``, the withdrawn-macro check and the views read back, ending ``handoff-check: every check of
the hand-off passed``.

Release run release-7 (commit 1c0dfb2)
======================================

The same commands on a clean clone of 1c0dfb2, which adds the breakdown's spare kind to fefeb3e
and nothing else, ran alone on the machine: ``signoff`` in 86.9 minutes and ``handoff
handoff-check`` in 63 seconds, both with exit status 0. The verdicts::

    SIGNOFF PASS score_partition_r14: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS selenge_idx_r14: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS selenge_idx_eco2: 32 passed; not applicable: antenna, rebuilt

Every own check passed, the breakdown among them (``PASS kinds/names: 0 instances of no known
kind`` at both levels, power, placed cells and hold buffers adding up to sign-off's figures), the
rebuild of releases 1.0 to 1.3 passed, and so did the hand-off check. The layouts equal
release-6's byte for byte, so the figures above hold for it.

Figures against release 1.3
===========================

=======================================  ===========================  ==============================
Figure                                   Release 1.3                  Release 1.4
=======================================  ===========================  ==============================
Setup at SS, partition / top             +43.0 / +21.4 ps             +9.9 / +21.5 ps
Hold at SS and FF, partition / top       +7.4 / +12.0 ps              +7.9 / +12.1 ps
Flat timing, setup SS / hold FF          +20.8 / +8.3 ps              +21.0 / +8.2 ps
Port clock check, both modes             +11.7, +11.3, -10.0 ps       +12.6, +14.2, -13.8 ps
Hold buffers, partition / top            80 / 723                     157 / 656
Spare cells, partition / top             none                         130 / 513
Slice placed cells                       166,865                      169,674
Slice power on the workload, TT          415.6 mW                     416.35 mW (goal 425)
SLVT share, partition / top              6.5% / 5.2%                  8.0% / 5.2%
Top ``core_clk`` latency at SS           417.9 ps                     422.3 ps (bound 454)
Static IR drop, partition / top          0.39% / 1.73%                0.48% / 1.73%
Mutants, partition / top                 87% and 75%, 90% and 95%     87% and 75%, 93% and 95%
DRC, LVS                                 clean                        clean
=======================================  ===========================  ==============================

The top's figures are those after ECO 2. Every goal of the grade holds at both levels.

Other runs
==========

* CI's test command is not part of the release run. ``.ci/run`` on a clean clone of fefeb3e with
  an empty HOME passed (``test: every check passed``) in 45.1 minutes, beside release-6.
* ``make port-clocks-report`` at TT and FF and ``make boundary-budgets`` ran on the project's build
  of the same layouts and passed: the top's boundary at TT within +10.8 ps and at FF within
  -12.6 ps of the partitions' pins plus latency against 17 ps; the lowest data at a partition's
  input at FF comes 24.4 ps after its mean clock arrival (refill), with the shortest launch clock
  to a pin at 36.2 ps.
* The views were read back in OpenSTA as well (readback-sta-3, integration notes, Read back in
  OpenSTA): the partition agrees at every port at SS, TT and FF, and the top at every port but
  ``ahb_hwdata[5:0]``, where OpenSTA asks up to 9.7 ps less setup and 16.4 ps less hold at SS. In
  the shift mode OpenSTA leaves the scan flops' D pins unchecked, so that case does not compare.
