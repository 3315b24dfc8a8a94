==============================================
selenge_idx, merger and sorter at placement
==============================================

The east datapath limited the top at placement. Every stage of the batch sorter and of the
merger's loop held two compare-exchange levels in series, so a stage paid two comparator delays
of 19 or 27 bits, each followed by a select that fans out to the whole key. The repair closed
these paths mostly by threshold swaps, and long wires took a further share. Slack at the top
swung by some 70 ps with changes in unrelated units.

We kept the networks and their registers and changed how each stage computes its two levels.
A stage's two levels act on groups of four keys: the first exchanges two pairs, and the second
meets an upper with an upper and a lower with a lower (or, in the sorter's first two stages,
each upper with the other pair's lower). We now make all six comparisons of a group at once and
pick the second level's two results from the four comparisons across the pairs, using the first
level's two. A stage then costs one comparator delay, a small select, and a four-way data select.
Results are bit for bit those of the serial levels, ties included, so latency and lists are
unchanged.

Runs
====

Each run is ``make views-score_partition place-selenge_idx``, timed at SS with ideal clocks,
5% derates, 30 ps of uncertainty and the functional mode's case analysis. The partition views
come from the routed partition of the same checkout. top-2 and top-4 were built from clean
archives of their commits. top-3 is 099499b with the merger of 78a1e9c, and differs from top-4
only in the sorter.

=======  ===========================  ==========  ==========  ===========  ===========  ========
Run      RTL                          Setup WNS   Setup TNS   Hold WNS     SLVT share   Cells
=======  ===========================  ==========  ==========  ===========  ===========  ========
top-2    099499b                      +52.3 ps    0           -6.9 ps      31.6%        26,394
top-3    099499b, merger              +71.6 ps    0           -10.3 ps     20.8%        25,377
top-4    9c6163a, merger and sorter   +62.2 ps    0           -10.0 ps     19.5%        25,484
=======  ===========================  ==========  ==========  ===========  ===========  ========

top-2 meets setup but takes the SLVT share to 31.6%, above the specification's 28%. Its worst
endpoints are in the merger and sorter, and the sorter's first stage stood at -601.3 ps after
global placement, before repair::

    u_topk_merger.buffer_data[4][10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  946.21  893.95   52.26 (MET)

top-4 meets setup with 19.5%::

    6_place: worst setup slack 62.2 ps, TNS 0.0 ps, worst hold slack -10.0 ps
    u_batch_sorter.stage_2_key[2][3]$_DFF_P_/D (SDFHx2_ASAP7_75t_SL)  930.02  867.81   62.21 (MET)

Its synthesized netlist has 18,594 cells against 18,652 in top-2, though a group of four keys
now has six comparators where it had four (three in the merger's first stage). Hold is at the
west port's input registers, as before, and is left to the clock tree stage.

The same RTL was placed on two more trees, to see how far the result moves with the rest of the
top. One is b3e0bcc, the other b3e0bcc with uncommitted edits to ``west_port``, ``refill_router``
and ``selenge_idx``. These runs are not in the run table.

======================  ==================  ==========  ==========  ===========
Tree                    RTL                 Setup WNS   Setup TNS   SLVT share
======================  ==================  ==========  ==========  ===========
b3e0bcc                 before              +19.9 ps    0           26.3%
b3e0bcc                 merger changed      +70.9 ps    0           21.1%
b3e0bcc                 both changed        +59.6 ps    0           16.9%
b3e0bcc with the edits  before              -15.3 ps    -532 ps     24.3%
b3e0bcc with the edits  merger changed      +58.3 ps    0           20.3%
b3e0bcc with the edits  both changed        +44.8 ps    0           18.4%
======================  ==================  ==========  ==========  ===========

The sorter change costs 9 to 14 ps of final WNS on every tree and saves 1.3 to 4.2 points of
SLVT. We took it for the sorter's first stage, whose inputs arrive over long wires from the
batch register. With one comparator delay there, that stage ended at +87 to +96 ps on the three
trees. With the serial first stage it ended anywhere from +47.1 to +113.6 ps on eight runs and at
-40.9 ps on a ninth (b3e0bcc with the parallel comparisons in the sorter's second and third
stages only, a variant we did not adopt).

Checks
======

Both units were proved equal to their previous RTL by a sequential equivalence check in Yosys
that matched the registers by name (``equiv_make``, ``equiv_simple``, ``equiv_induct``), run once
by hand and not kept as a project check. The same check failed on a copy of the merger with one
second-level comparison swapped. The unit bench of the east datapath passes with three seeds
and from a random start state of the merger, and the three units pass lint. The top-level
testbench (tb/, not yet committed) passed all nine of its runs on the b3e0bcc tree with the
edits.

Not checked
===========

No clock tree, routing, fast corner or shift mode at the top. The new selects were mutated by
hand to see whether the unit bench catches them. It caught both sorter mutants that pick the
wrong second-level comparison, and missed both such merger mutants and a ``>`` made ``>=`` in
each unit. The last two are equivalent, because equal keys carry equal entries and exchanging
them changes nothing. The two merger mutants misorder a group only for some orders of its four
keys, and the bench reads the buffer only at the end of a pass, when few new entries still reach
it. Whether they can change a list at all was not settled, and the bench was not extended here.

In every run the top input register, the batch register, the sorter's first stage and most of
its second were placed west of the east region, in the column channels and the spine (x from 81 to 487 um, with
the east region from 484.2 um). The specification gives them the east region. The sorter's output
register, the merger and the east port stayed there.

The record of run top-1 (-33.9 ps, TNS -1,930 ps, SLVT 27.6%) could not be reproduced. A clean
archive of f588b02 gives +13.1 ps, TNS 0 and 30.1% SLVT with the flow as installed now, and its
partition +40.7 ps against +47.6 ps.
