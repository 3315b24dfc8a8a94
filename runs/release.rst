===========
Release 1.0
===========

Release 1.0 was built and signed off from a fresh clone of commit 3e662e7, with an empty home
folder and nothing in ``build/``::

    make THREADS=8 signoff SIGNOFF_ARGS=--release      44.0 minutes
    make THREADS=8 handoff handoff-check               14 seconds

The first built both levels to GDS, wrote the hand-off views (the faults read them), ran
``signoff run --release`` whole on ``score_partition`` and then on ``selenge_idx``, and then the
project's own checks. Both levels pass, with the release bars applied::

    SIGNOFF PASS score_partition: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS selenge_idx: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The record check compared both levels' figures with ``runs/signoff.csv``, written by the runs
route-5 and top-route-11 on the same layouts, and passed. The lock check had nothing to compare in
the clone, which has no lock beside it; in the project's own checkout it passed (route-5 and
top-route-11). The GDS of the top came out byte for byte equal to the one built in the project's
own build folder (SHA-256 adcdd4fa...).

Figures
=======

======================================  ======================  ======================
Figure                                  score_partition         selenge_idx
======================================  ======================  ======================
Setup, worst mode and corner (SS)       +45.4 ps                +21.7 ps
Hold, worst (FF)                        +6.3 ps                 +8.7 ps
``core_clk`` latency SS, TT, FF         183, 130, 101 ps        422, 321, 264 ps
Clock skew, port registers (SS)         18.5 ps, 6.9 ps         41.2 ps, 17.6 ps
Static IR drop (share)                  0.28% (0.7%)            1.59% (2.3%)
Power on the workload, TT               46.08 mW                381.78 mW
Synthesized, placed cells               15,711, 18,767          18,712, 33,115
Die                                     108.27 x 140.13 um      505.24 x 318.33 um
Coverage, lines and branches            100%, 100%              100%, 100%
Mutants, all and control                26 of 30, 75%           28 of 30, 95%
DRC, LVS                                clean                   clean
======================================  ======================  ======================

The throughput of the workload run is 2.000 tokens per cycle and the latency 25 cycles at both
levels' benches.

Own checks
==========

Every own check that ``make signoff`` runs passes but one: scan shift through all 2 and 22
chains, the floorplan and chain check of the routed top, the four-state reset simulation, flat
timing (setup +21.0 ps, hold +8.8 ps), the targets, the withdrawn-macro check and the partition's
view read back. The top's port clock check fails in the functional mode, 7 of 11 items, and is
listed in ``signoff/pending``::

    FAIL port_clocks/selenge_idx/func/boundary_refill: worst top register against a partition's pin plus latency +39.0 ps (bound 20 ps)

``make handoff-check`` fails on the top's read-back, also listed, and passes the rest::

    PASS check_withdrawn: no 256x128 macro is named anywhere
    PASS readback/score_partition: 870 port times of the view within the bound of the layout
    FAIL readback/selenge_idx: 31 of 1221 port times beyond the bound

The top's view asks 13.5 to 25.2 ps less setup and 7.7 to 47.7 ps less hold than the routed top at
``ahb_haddr[11:2]``, ``ahb_hsel``, ``ahb_htrans[1]``, ``ahb_hready``, ``ahb_hresetn`` and
``ahb_hwrite``, and 9.7 ps less hold at ``west_kind``.

Hand-off files
==============

``build/handoff/`` holds 22 files (238 MB), each in ``manifest.csv`` with the stage and commit
that made it and its SHA-256:

* for each of ``score_partition`` and ``selenge_idx``: ``LEVEL.gds``, ``LEVEL.lef``,
  ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``, ``LEVEL.v``, ``LEVEL.pg.v``,
  ``LEVEL.spef``, ``LEVEL.func.sdc`` and ``LEVEL.shift.sdc``;
* ``strip_platform.sh``, the script that removes the withdrawn 256x128 macro from a platform copy,
  and ``README.txt``, which says how to run it.

DRC draws
=========

Sign-off's DRC deck runs on a sample of windows. Each whole run above drew its default sample, 36
of the partition's 165 windows and 327 of the top's 1,632. A second draw of each level
(``signoff run --only drc --seed 2``, in the project's build folder on the same GDS) passes too::

    score_partition  PASS  drc  3 of 3 items passed, 270 s
    selenge_idx      PASS  drc  3 of 3 items passed, 1949 s

No other draw was run, so at most 72 of the partition's 165 windows and 654 of the top's 1,632
have been judged.

Not run
=======

The views were read back at SS only, not at TT or FF. The shift mode was not read back. The
release run reused no earlier result, but it ran on one machine only.
