===========
Release 1.2
===========

Release 1.2 is commit 85cf8f7: both levels laid out again with the function of release 1.1 (runs
r12-part-6 and r12-top-8, ``runs/release_1.2_layout.rst``). Its release run was made from a clean
clone of that commit, with an empty HOME and nothing in ``build/``, on 8 threads. No other work ran
on the machine until the top's mutant check had ended; CI's run on a clone of its own then shared
the machine from the top's DRC on, which makes the times below longer but moves no verdict::

    make THREADS=8 signoff SIGNOFF_ARGS=--release      105.3 minutes, exit status 2
    make THREADS=8 handoff handoff-check               115 seconds, exit status 0

The first built both levels from nothing, ran ``signoff run --release`` whole on
``score_partition_r12`` and then on ``selenge_idx_r12``, and then every own check on those layouts,
the breakdown and the rebuild of releases 1.0 and 1.1 (``make own-checks-release``). The verdicts::

    SIGNOFF PASS score_partition_r12: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL selenge_idx_r12 (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, rebuilt
            fail power_mw: 378.08 (at most 362.7) [open: ...]

The partition is signed off. The top is not: its goals check fails on the slice's power alone
(``power_mw: 378.08 (at most 362.7)``), which ``signoff/pending`` lists as open, and ``--release``
lets no open item stand. Every other check of the top passes, its DRC and mutants included. ``make
signoff`` exits with status 2 for that verdict alone: every own check that it runs afterwards
passes (below), and ``make handoff handoff-check`` passes.

The record check compared both configurations' figures with ``runs/signoff.csv`` (sign-off-r12-1)
and passed. Every figure of both reports equals that of sign-off-r12-1 but the bench's simulation
time, so the figures of this record and of the README are the release run's as well.

The release run was made twice. The first, on a clean clone of 8e667ed, gave the same verdicts
(both ``lock`` checks were not applicable there, having no lock to compare) and the same figures,
and its hand-off passed its check; but the hand-off's README called the top release 1.0's, since
it took the release from the top's stage alone, and the manifest gave the partition's logs in
release 1.1's flow folder. Commit 85cf8f7 mends both in the hand-off script and nothing else, and
the run above was made again on it. The hand-off files of the two runs are equal byte for
byte, but the README and the manifest, which the commit changes, and the two SPEF files, whose
header carries the time of extraction.

Own checks of the release run
=============================

Every own check that ``make signoff`` ran passes:

* scan shift: 2 of 2 chains of the partition and 22 of 22 of the top;
* the floorplan and chain check of the routed top (pin sides and layers, supply pins on M9, 22
  chains);
* flat timing across the hierarchy in both modes at SS and FF: setup +14.6 ps at SS and hold
  +4.7 ps at FF (``u_west_port.beat_data[105]``);
* control outputs known after reset (4,953 core and 1,981 fabric cycles);
* the targets: SLVT 3.8% and 1.3% of logic cells, the outline, channels, pin sides, signal and
  supply layers, no 256x128 macro, 277 and 718 hold buffers against 1,000;
* the port clock check: partition in both modes, and the top's boundary at +15.4 (query), -15.1
  (refill) and -16.2 ps (score) against 20 ps, its core port registers spread 27.7 ps against 40;
* the withdrawn-macro check of the sources, the hand-off, the routed DEFs and the platform copy;
* the views of both levels read back in the router's timer at SS, TT, FF and in the shift mode
  (870 port times of the partition and 1,221 of the top, each within the bound);
* the breakdown of both levels (every kind of power and cell adds up to sign-off's figure, 277 and
  718 hold buffers timed);
* the rebuild of releases 1.0 and 1.1::

      PASS check-release-1.0: every file equals release 1.0's
      PASS check-release-1.1: every file equals release 1.1's

``make handoff-check`` passed: ``handoff-check: every check of the hand-off passed``.

Not run in the release run: the OpenSTA read-back of the views (run readback-sta-2, on the same
layouts), ``make port-clocks-report`` and ``make boundary-budgets`` (run on the same layouts
before, below), and CI's test command, run on a clean clone of its own (below).

CI's test command
=================

``.ci/run`` on a clean clone of 85cf8f7 with an empty HOME passed (``test: every check passed``) in
47.4 minutes, beside the end of the release run. Its expected failures are those of the ECO bench on
release 1.0's RTL (``test-eco1-bench: the list cut and the repeated report fail on release 1.0, the
rest passes``).

Rebuilding release 1.2
======================

Release 1.2's files are held to checksums, as those of releases 1.0 and 1.1 are. We built the
release commit on a clean clone of 85cf8f7 with an empty build folder on 8 threads, on Thu Dec 24
04:28 UTC 2026, and wrote ``eco/release_1.2.sha256`` with sha256sum in that build's flow folder::

    make THREADS=8 gds-selenge_idx views-selenge_idx      6.1 minutes, exit status 0

The build repeated the layouts' figures (the top at +14.6 ps setup at SS and +11.0 ps hold at FF).
The file names sixteen files, eight of each level: the synthesized netlist, the routed DEF and
netlist (the top's ``9_threshold``), the GDS, the Liberty views at SS, TT and FF and the LEF. The
SPEF files are left out because their header carries the time of extraction. The partition's LEF
has release 1.0's SHA-256 (e927eef6...), since its outline, pins and obstructions are unchanged.

``make check-release-1.2`` builds those files with release 1.2's settings and compares them. It
refuses to run with another ``RELEASE`` or with a ``GRADE``. On a clean clone of b212561 with an
empty build folder, ``make THREADS=8 check-release-1.2`` built both levels in 6.9 minutes and
passed, every one of the sixteen files ``OK``::

    PASS check-release-1.2: every file equals release 1.2's

Every other file that both builds made in the layout folders, logs apart, was equal too, but the
nine SPEF files, which differ in their ``*DATE`` line alone.

The checks of releases 1.0 to 1.2 have no ``test-`` target, so the failures are recorded here. Each
was made in the same build and put back afterwards, and the check then passed again:

=========================================================  ============================================
Spoiled input                                              Result
=========================================================  ============================================
``selenge_idx_r12/9_threshold.def`` replaced by a copy     ``selenge_idx_r12/9_threshold.def: FAILED``,
with one byte appended, its time kept                      exit status 2
First line of ``eco/release_1.2.sha256`` changed in the    ``score_partition_r12/1_synth.v: FAILED``,
clone (one hex digit)                                      exit status 2
=========================================================  ============================================

Both ended the same way::

    sha256sum: WARNING: 1 computed checksum did NOT match
    CHECK FAILED: check-release-1.2: a file differs from release 1.2's or is missing
    make: *** [make/eco.mk:117: check-release-1.2] Error 1

``make check-releases`` now runs ``check-release-1.2`` in a sub-make of its own after releases 1.0
and 1.1, and sets ``GRADE`` empty in both. Before, ``make GRADE=1100mhz check-releases`` stopped at
once, since the grade reached release 1.0's sub-make through ``MAKEFLAGS``
(``GRADE=1100mhz lays out release 1.2, not '1.0'``). ``make -n check-releases`` gave the same
commands with and without ``GRADE=1100mhz``, none of them in the grade's folders, and ``make
THREADS=8 GRADE=1100mhz check-releases`` in the same build then built releases 1.0 and 1.1 and
passed all three in 6.1 minutes::

    PASS check-release-1.0: every file equals release 1.0's
    PASS check-release-1.1: every file equals release 1.1's
    PASS check-release-1.2: every file equals release 1.2's

Not run: ``make signoff`` and ``own-checks-release``, which now include the check of release 1.2
through ``check-releases``.

Before the release run
======================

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

Not run before the release run: the hand-off check as ``make handoff-check``.

Part 1 before and after
=======================

Release 1.1 from its release run and ``runs/breakdown_1.1.rst``; release 1.2 from its release run
(the same figures as sign-off-r12-1) and the breakdown in it.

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
2. The top's tree to the boundary budget: done; the port clock check passes in both modes in the
   release run, the spread is reported at SS, TT and FF, and the partition's input hold budget of
   10 ps is derived in the integration notes and confirmed by flat timing.
3. Hold repair on the extracted wires: done at both levels (``runs/release_1.2_layout.rst``).
4. Power: three measures judged, one adopted; the goal is missed and open in ``signoff/pending``.
5. Release 1.2: open. The release run of 85cf8f7 signs off the partition, and the top fails only
   on the power goal of part 4; every own check and the hand-off check pass, and releases 1.0 and
   1.1 rebuild byte for byte.
6. Findings of release 1.1: done (the proof of survivor 8, the mutant set-aside analysis, and the
   read-back gap, found and fixed, and seen again on release 1.2 in readback-sta-2).
