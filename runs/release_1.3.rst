===========
Release 1.3
===========

Release 1.3, the 1.1 GHz grade of release 1.2, is commit f85ac99: both levels laid out at a core
period of 0.909 ns with release 1.2's function (run record of the grade's closure, grade-close-4).
Its release run was made from a clean clone of that commit beside the project's other folders,
with an empty HOME and nothing in ``build/``, on 8 threads::

    make GRADE=1100mhz THREADS=8 signoff SIGNOFF_ARGS=--release      69.1 minutes, exit status 0
    make GRADE=1100mhz THREADS=8 handoff handoff-check               49 seconds, exit status 0

The first built both levels from nothing, ran ``signoff run --release`` whole on
``score_partition_1100mhz`` and then on ``selenge_idx_1100mhz``, and then every own check on those
layouts, the breakdown and the rebuild of releases 1.0, 1.1 and 1.2 (``make own-checks-release``).
The verdicts::

    SIGNOFF PASS score_partition_1100mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS selenge_idx_1100mhz: 31 passed; not applicable: frozen, antenna, rebuilt

Both levels are signed off at 0.909 ns, with ``--release``, so nothing stood open. The lock check
compared the locked limits, benches and patches and passed at both levels, and ``make signoff``
exited 0, so every own check after the whole runs passed as well.

The layouts of the release run equal those of sign-off-g13-1 byte for byte (both levels' routed
DEF, GDS and partition views compared by sha256), and the record check compared both
configurations' figures with ``runs/signoff.csv`` (sign-off-g13-1).

A first release run, on a clean clone of ed37812, stopped at once in the partition's whole run: the
grade's configurations describe the design from the grade's patched sources, which no prerequisite
of the whole runs made on a clean clone (``error run: design: there is no file
build/flow/grade_1100mhz/src/score_partition_909ps.json``). Commit f85ac99 adds that prerequisite
and nothing else, and the run above was made again on it. The own checks that the first run went
on to (scan shift, floorplan and chains, flat timing, reset, targets, port clocks, the
withdrawn-macro check and the views read back) passed there as well.

Own checks of the release run
=============================

Every own check that ``make signoff`` ran passes:

* scan shift: 2 of 2 chains of the partition and 22 of 22 of the top;
* the floorplan and chain check of the routed top (pin sides and layers, supply pins on M9, 22
  chains);
* flat timing across the hierarchy in both modes at SS and FF on the register paths: setup
  +20.8 ps at SS (``u_partition_6``'s refill data) and hold +8.3 ps at FF (inside
  ``u_partition_5``); the top's port paths printed and not judged;
* control outputs known after reset (4,953 core and 1,981 fabric cycles);
* the targets: SLVT 6.5% and 5.2% of logic cells, the outline (54.07% starting utilization), the
  channels, pin sides, signal and supply layers, no 256x128 macro, 80 and 723 hold buffers
  against 1,000;
* the port clock check in both modes: the partition's port registers within 6.2 ps of the view,
  the top's boundary at +11.7 (query), +11.3 (refill) and -10.0 ps (score) against 17.3 ps, its
  core port registers spread 21.4 ps against 36.4;
* the withdrawn-macro check of the sources, the hand-off, the routed DEFs and the platform copy;
* the views of both levels read back in the router's timer at SS, TT, FF and in the shift mode
  (870 port times of the partition and 1,221 of the top, each within the bound);
* the breakdown of both levels (50.171 and 415.598 mW, 17,453 and 27,241 placed cells, 80 and 723
  hold buffers, each adding up to sign-off's figure);
* the rebuild of releases 1.0, 1.1 and 1.2::

      PASS check-release-1.0: every file equals release 1.0's
      PASS check-release-1.1: every file equals release 1.1's
      PASS check-release-1.2: every file equals release 1.2's

Figures of the grade against release 1.2
========================================

=======================================  ========================  ===========================
Figure                                   Release 1.2 (1.0 GHz)     Release 1.3 (1.1 GHz)
=======================================  ========================  ===========================
Setup at SS with OCV, partition / top    +45.6 / +20.4 ps          +43.0 / +21.4 ps
Hold at SS and FF, partition / top       +7.8 / +11.0 ps           +7.4 / +12.0 ps
Flat timing, setup SS / hold FF          +14.6 / +4.7 ps           +20.8 / +8.3 ps (ports not
                                                                   judged)
Port clock check, both modes             passes (20 ps)            passes (17.3 ps): +11.7,
                                                                   +11.3, -10.0 ps
Hold buffers, partition / top            277 / 718                 80 / 723
Slice placed cells                       168,814                   166,865
Slice power on the workload, TT          378.08 mW                 415.6 mW (goal 425)
SLVT share, partition / top              3.8% / 1.3%               6.5% / 5.2%
Top ``core_clk`` latency at SS           473.8 ps (bound 500)      417.9 ps (bound 454)
Static IR drop, partition / top          0.28% / 1.57%             0.39% / 1.73%
DRC, LVS                                 clean                     clean
=======================================  ========================  ===========================

Every goal of the grade is met. Release 1.2's power goal stays open in its own record and in
``signoff/pending``.

Hand-off
========

``make GRADE=1100mhz handoff handoff-check`` wrote 22 files of release 1.3 into
``build/handoff_1100mhz/`` and passed: the README check (``PASS check_readme:
build/handoff_1100mhz/README.txt is the README of release 1.3``, with its release, the ``core_clk``
period of 0.909 ns and no other release's period or grade), the withdrawn-macro check and the
views read back, ending ``handoff-check: every check of the hand-off passed``. ``make
GRADE=1100mhz test-readme-check`` shows the README check failing on release 1.2's README and on the
grade's README relabelled 1.2, and passing on the real one.

Not run
=======

* CI's test command is not part of the release run. ``.ci/run`` on a clean clone of ed37812 (the
  release commit less the prerequisite above) with an empty HOME passed (``test: every check
  passed``) in 36.2 minutes, beside the release runs.
* ``make port-clocks-report`` (TT and FF) and ``make boundary-budgets`` were not run in the release
  run. The OpenSTA read-back of the views (``READBACK_CMD``) was not run for the grade.
