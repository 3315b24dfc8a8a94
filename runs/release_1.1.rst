===========
Release 1.1
===========

Release 1.1 is the partition of release 1.0 and the top after ECO 1 (run record of ECO 1). It was
built and signed off from a fresh clone of commit f9cc610, with nothing in ``build/``::

    make THREADS=8 signoff SIGNOFF_ARGS=--release      57.9 minutes
    make THREADS=8 handoff handoff-check               27 seconds

The first rebuilt the partition and the top of release 1.0, made ECO 1 on the top's routed database
and wrote the hand-off views. It then ran ``signoff run --release`` whole on ``score_partition``
and on ``selenge_idx_eco1``, and the project's own checks on the ECO's top
(``make own-checks-release``). Both configurations pass with the release bars applied::

    SIGNOFF PASS score_partition: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS selenge_idx_eco1: 31 passed; not applicable: lock, antenna, rebuilt

``make signoff`` then ran every own check and exited with status 2 on the port clock check, which
is listed in ``signoff/pending`` as it was in release 1.0 (see below). The record check compared
both configurations' figures with ``runs/signoff.csv`` and passed. The partition's rows are those
of route-5, which run eco1 wrote again unchanged. Those of ``selenge_idx_eco1`` were written by a
whole run with ``--record`` (run eco1) in the project's own build folder on the same layout, whose
ECO GDS and DEF have the same SHA-256 as the release run's (the GDS dc6513e0...). The lock check
had nothing to compare in the clone, which has no lock beside it. In the project's own checkout it
passed (run eco1).

The rebuilt files of release 1.0 that the ECO starts from or keeps equal the release's byte for
byte (``make check-release-1.0``, part of the own checks)::

    selenge_idx/1_synth.v: OK
    selenge_idx/9_threshold.def: OK
    selenge_idx/9_threshold.v: OK
    selenge_idx/10_final.gds: OK
    score_partition/9_route.def: OK
    score_partition/9_route.v: OK
    score_partition/10_final.gds: OK
    score_partition/views/score_partition_ss.lib: OK
    score_partition/views/score_partition_tt.lib: OK
    score_partition/views/score_partition_ff.lib: OK
    score_partition/views/score_partition.lef: OK
    PASS check-release-1.0: every file equals release 1.0's

Figures
=======

======================================  ======================  ======================
Figure                                  score_partition         selenge_idx_eco1
======================================  ======================  ======================
Setup, worst mode and corner (SS)       +45.4 ps                +21.4 ps
Hold, worst (FF)                        +6.3 ps                 +8.7 ps
``core_clk`` latency SS, TT, FF         183, 130, 101 ps        422, 321, 264 ps
Clock skew, port registers (SS)         18.5 ps, 6.9 ps         41.2 ps, 17.7 ps
Static IR drop (share)                  0.28% (0.7%)            1.59% (2.3%)
Power on the workload, TT               46.08 mW                381.79 mW
Synthesized, placed cells               15,711, 18,767          18,553, 33,131
Die                                     108.27 x 140.13 um      505.24 x 318.33 um
Coverage, lines and branches            100%, 100%              100%, 100%
Mutants, all and control                26 of 30, 75%           27 of 30, 95%
ECO: cells added, removed, resized      \                       23, 7, 0
ECO: cells moved, nets routed again     \                       0, 55
DRC, LVS                                clean                   clean
======================================  ======================  ======================

The throughput of the workload run is 2.000 tokens per cycle and the latency 25 cycles at both
benches. Against release 1.0 the top's worst setup moved by 0.3 ps, and its hold, clock latency,
drop and power are unchanged. The new path into ``east_valid`` has +365 ps at SS in the flow's
timing. The synthesized count is that of the patched RTL, 159 cells under release 1.0's 18,712,
because synthesis restructures the whole netlist. The layout holds 16 cells more than release
1.0's (23 added, 7 removed).

The partition's mutant check passed exactly at its bar. This draw kept mutants 5 and 109, which
earlier runs of the same draw had set aside (run record of the partition's mutants).

The top's draw gave 27 of 30, where run eco1 and the first attempt gave 28 of 30 on the same
design. The new survivor is number 8, ``rtl/topk_merger.sv:163`` with bit 1 of the index constant
inverted, so that one of the lower eight buffer entries takes the valid bit of another of the lower
eight. It may be invisible at the ports if those eight bits are always equal when the merge reads
them, but that was not examined, and no test or proof was written for it. Why one run keeps a
mutant that another run of the same draw did not is not known.

Survivor 8 was examined after the release. In the run's ``mutated.v`` the read address of
``buffer_valid`` for lower key 3 becomes ``{2'h2, 1'h1 ^ _07441_[8], 1'h1}``, so with mutant 8 on,
buffer entry 11 enters the split with its own data and the valid bit of entry 9. No output of the
merger can change. Every batch key has a valid bit of 1, so the split keeps eight valid keys, and
the merge adds the upper eight, whose valid bits the first batch of a pass masks. The buffer
therefore holds 0, 8 or 16 valid entries, best first, and the valid bits of entries 8 to 15 are
always equal. No bench can kill the mutant (the datapath, top control and vectors unit runs pass on
a scratch copy with it), and ``make prove-mutants`` now proves it equal: a miter of the real and the
mutated ``topk_merger`` (``tests/formal/equivalent_mutants.sh``) compares ``list_valid`` and
``list_entries`` in every cycle from a zero start, with every input free, ``scan_en`` and
``core_reset`` included. A control that gives entry 11 the valid bit of entry 3 must fail, and fails
24 cycles in. The whole target took 22 s at commit 3a7def0::

    pass merger_valid_bit1_inverted_zeros_all: PASS as expected
    pass merger_valid_bit3_inverted_zeros_all: FAIL as expected
    all mutant proofs gave their expected verdicts

The merger's registers sit behind clock gates, so the proof reads its own model of the gate cell,
turns each gate into a register enable and checks a model with one clock. A start from any other
state was not proved, and before the first reset the outputs are unknown anyway (Selenge-IDX
interface, Resets). Sign-off's count stays at 27 of 30, because its check runs only the slice
bench.

Own checks
==========

Every own check that ``make signoff`` runs on the ECO's top passes but one: scan shift through all
2 and 22 chains, the floorplan and chain check of the routed top, the four-state reset simulation on
the patched RTL, flat timing (setup +20.7 ps, hold +8.8 ps), the targets, the withdrawn-macro check,
the read-back of both levels' views at SS, TT, FF and in the shift mode, and the check of the
rebuilt release 1.0 files. The top's port clock check fails in the functional mode, 7 of 11 items
as in release 1.0, and is listed in ``signoff/pending``::

    FAIL port_clocks/selenge_idx/func/boundary_refill: worst top register against a partition's pin plus latency +39.0 ps (u_refill_router.g_bus[1].data_n[101]$_DFF_P_ against u_partition_3) (bound 20 ps)

``make handoff-check`` passes::

    PASS check_withdrawn: no 256x128 macro is named anywhere
    PASS readback/score_partition/ss: 870 port times of the view within the bound of the layout
    PASS readback/selenge_idx/ss: 1221 port times of the view within the bound of the layout
    handoff-check: every check of the hand-off passed

The largest read-back differences are in the integration notes (Checks of the hand-off).

Hand-off files
==============

``build/handoff/`` holds the same 22 files as in release 1.0. The manifest names stage ``11_eco``
of ``build/flow/selenge_idx_eco1`` for every file of the top, and ``README.txt`` says that the top
is release 1.1's, after ECO 1, and the partition release 1.0's.

DRC draws
=========

Each whole run drew its default sample, 36 of the partition's 165 windows and 327 of the top's
1,632. A second draw of the ECO's top (``signoff run --only drc --seed 2``, on the same GDS in the
clone of a first attempt described below) passes too::

    selenge_idx_eco1  PASS  drc  3 of 3 items passed, 967 s

The partition's GDS is that of release 1.0, whose second draw passed then. So at most 72 of the
partition's windows and 654 of the top's have been judged.

A first attempt
===============

A first release run on a fresh clone of commit a38894b passed every check of both configurations
but one: ``record`` of ``selenge_idx_eco1`` stopped with "runs/signoff.csv has no row for
selenge_idx_eco1". Its figures equal those above. The rows were then written by run eco1 and
committed, and the release run above was started on the commit that holds them. In that clone the
own checks and ``make handoff handoff-check`` were run by hand and gave the results that the
release run repeats.

Not run
=======

The release run ran on one machine only. Sign-off's gate-level bench, coverage and mutants of the
ECO ran in both whole runs, but the ECO bench's own record holds the longer checks of the change
(run record of the ECO 1 bench). The top's mutant survivor 8 was examined only after the run (see
Figures). The second DRC draw ran on the first attempt's GDS, which is byte for byte the release
run's, and no third draw was run. CI (29 minutes on a clean checkout of f9cc610 with an empty home
folder) ran sign-off's bench, coverage and mutants on the ECO's top, but no ``--early`` run of it.
