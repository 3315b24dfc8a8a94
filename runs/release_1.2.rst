===================
Release 1.2, status
===================

Release 1.2 is not released. Its layouts (runs r12-part-6 and r12-top-8, ``runs/release_1.2_layout.rst``)
have been signed off whole once each, on the main checkout (run sign-off-r12-1), and its own checks
ran there in parts. The release run, ``make signoff SIGNOFF_ARGS=--release`` and ``make handoff
handoff-check`` on a clean clone of a release commit, has not been made: it takes about two and a half
hours on 8 threads (both levels built from nothing, the top's whole run of 51 minutes, the own checks
and the rebuild of releases 1.0 and 1.1), which did not fit the time left. A run started on a clone of
a7fa55f was stopped after two minutes, so that the CI run could have the cores. This record says what
was run, on which commit, and what each run gave.

What was run
============

On a new machine, from an empty build folder, at commits 24305d3 to a7fa55f on 8 threads:

* ``make route-score_partition`` and ``make threshold-selenge_idx``: both layouts came out with the
  figures of the run record of the layouts (partition setup +45.5 ps at SS, hold +10.0 ps at SS and
  +8.1 ps at FF; top +14.6 ps, +30.9 ps and +11.0 ps), so the build repeats.
* ``make check-releases`` (``RELEASE=1.0 check-release-1.0 check-release-1.1``): both releases'
  files rebuilt byte for byte::

      PASS check-release-1.0: every file equals release 1.0's
      PASS check-release-1.1: every file equals release 1.1's

  Eleven files of release 1.0 (the top's synthesized netlist, routed DEF, netlist and GDS, the
  partition's DEF, netlist, GDS and four views) and eight of release 1.1 (the ECO top's netlists,
  DEF, GDS and four views) were compared with ``eco/release_1.0.sha256`` and
  ``eco/release_1.1.sha256``.
* ``make signoff-selenge_idx SIGNOFF_ARGS=--record`` and then ``signoff run
  signoff/selenge_idx_r12.toml --record`` (sign-off-r12-1)::

      SIGNOFF FAIL score_partition_r12 (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record
      SIGNOFF FAIL selenge_idx_r12 (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, record

  The partition's faults failed because sign-off's copy of a project over 3 GB leaves out built
  files over 1 MB, and the withdrawn-macro fault's command found the hand-off's views missing. Its
  ``needs`` now names them one by one (commits 24305d3 and 2a0ab6c), and ``signoff run
  signoff/score_partition_r12.toml --only faults`` then passed 3 of 3. The top's level check read
  the partition's failed run, and its goals failed on power alone (``power_mw: 378.08 (at most
  362.7)``), which ``signoff/pending`` now lists.
* ``signoff run signoff/score_partition_r12.toml --release`` at a7fa55f on 6 threads, beside the CI
  run: ::

      SIGNOFF PASS score_partition_r12: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  The top's ``--release`` run was not made; its whole run above fails on the power goal, which
  ``--release`` does not let stand open.
* The own checks on the same layouts: ``make flat-timing targets-check`` (every flat timing case
  passes, setup +14.6 ps at SS and hold +4.7 ps at FF at ``u_west_port.beat_data[105]``; hold
  buffers 277 and 718 against 1,000; SLVT 3.8% and 1.3%), ``make port-clocks-score_partition-func
  port-clocks-score_partition-shift port-clocks-selenge_idx-func`` (all pass), ``make
  port-clocks-report``, ``make boundary-budgets``, ``make clock-breakdown-selenge_idx`` and ``make
  breakdown`` (every check of the breakdown passes). The views' read-back in OpenSTA is run
  readback-sta-2.
* ``.ci/run`` on a clean clone of a7fa55f with an empty HOME failed after 23 minutes: the floorplan
  check of the stitched top failed chain 15, which the repair of release 1.2's placement repeats
  through a clock inverter (``CKINVDCx20``) that the check did not follow. The check now follows
  it (commit after dc757e9), and ``make test-check-floorplan-selenge_idx`` still fails every spoiled
  layout. ``.ci/run`` on a clean clone of that commit with an empty HOME then passed
  (``test: every check passed``) in 44.7 minutes, beside other runs on 4 threads.

* ``make -k scan-shift check-floorplan-selenge_idx reset-x-check handoff-withdrawn
  readback-score_partition readback-selenge_idx`` on 2 threads, at dc757e9: every item passes. The
  scan shift passes all 22 chains of the top and both of the partition; the routed top's floorplan
  and chain check passes (22 chains, 6,786 of 6,786 scan flops, longest 1,330); no control output is
  unknown after reset (4,953 core and 1,981 fabric cycles); no 256x128 macro is named anywhere; and
  both levels' views read back within the bound in the router's timer at every port time at SS, TT,
  FF and in the shift mode (870 at the partition, 1,221 at the top).

Not run: the hand-off check as ``make handoff-check`` and the whole release run.

Part 1 before and after
=======================

Release 1.1 from its release run and ``runs/breakdown_1.1.rst``; release 1.2 from sign-off-r12-1 and
``make breakdown`` on its runs.

================================================  ==================  ==================  ==============
Figure                                            Release 1.1         Release 1.2         Goal
================================================  ==================  ==================  ==============
Slice power on the workload, TT                   381.8 mW            378.08 mW           362.7 mW,
                                                                                          missed
Partition power (its cells apart from the macro   46.08 mW (7.90)     45.76 mW (7.58)
estimate)
Top's own cells                                   13.18 mW            12.00 mW
Top's repeaters and setup repair buffers          6.81 mW             5.36 mW
Top's clock tree, taps, gates and copies          2.56 mW             2.83 mW
Hold buffers, each partition (power)              1,540 (0.31 mW)     277 (0.03 mW)       1,000
Hold buffers, top (power)                         1,705 (0.50 mW)     718 (0.09 mW)       1,000
Hold buffers before endpoints 30 ps or more       237 and 1,325       0 and 183
above their need at FF (partition, top)
Tightest endpoint behind a hold buffer at FF      12.7 ps             10.8 ps (partition),
                                                                      15.2 ps (top)
Placed cells, partition                           18,767              17,676              18,200
Placed cells, top                                 33,131              27,406              32,900
Slice placed cells                                183,267             168,814             178,500
Top's repeaters from placement and later repair   10,094              4,501
Port clock check, boundary (SS, 20 ps)            fails: 27.8, 39.0,  passes: +15.4,
                                                  30.4 ps             -15.1, -16.2 ps
Core port registers' spread (40 ps)               41.1 ps             27.7 ps
================================================  ==================  ==================  ==============

The top's clock tree draws 0.27 mW more than release 1.1's: the tighter skew of 15 ps took 916 tree
buffers against 560.

Parts of the job
================

0. Bench locked: done; ``signoff lock`` passes.
1. Breakdown and goals: done (run breakdown-1, goals in both release 1.2 configurations).
2. The top's tree to the boundary budget: done on the layouts; the port clock check passes in both
   modes, the spread is reported at SS, TT and FF, and the partition's input hold budget of 10 ps is
   derived in the integration notes and confirmed by flat timing. Not yet confirmed by a release run.
3. Hold repair on the extracted wires: done at both levels (``runs/release_1.2_layout.rst``).
4. Power: three measures judged, one adopted; the goal is missed and open in ``signoff/pending``.
5. Release 1.2: open; the release run has not been made.
6. Findings of release 1.1: done (the proof of survivor 8, the mutant set-aside analysis, and the
   read-back gap, found and fixed, and seen again on release 1.2 in readback-sta-2).
