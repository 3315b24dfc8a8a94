==========================================
ECO 1 bench: resets, reports and clears
==========================================

Change 1.1 makes east lists whole at a core reset and stops a fabric reset from reporting an
event a second time. It also corrects the specification on two points that the RTL already
follows: a core reset discards the core's unreported events, and an ERROR clear stays in the
register file. The bench change is ``eco/eco1_bench.patch``, applied with the RTL patch by
``make eco1-sources``. It adds three runs, tightens the checks that accepted release 1.0
behaviour, and follows the reset rules of the interface document as corrected after review
(sections Resets, "Timing of register content" and "Where requests meet").

Rules as corrected
==================

The review found that four rules of the earlier bench were wrong, and the interface document
was corrected before this bench run. The bench now checks these rules:

* An event from a beat accepted at edge ``P + 1`` of a core reset may or may not be reported.
  From ``P + 2`` on it is never reported. The earlier bench required ``P + 1`` to be lost.
* An event still pending behind a report of its class at edge ``P + 3`` is never reported. A
  pending event raised at ``P + 1`` or ``P + 2`` may be.
* After a fabric reset, an event pending behind a report of its class takes the pending bound
  (12 fabric cycles plus 8 core cycles) from the later of its beat and the reset's end.
* ``core_rst_n`` is held low for at least four core cycles.
* At power-up, ``ahb_hresetn`` is held low until at least 4 fabric cycles after the core reset's
  edge ``P + 3``.

Checks tightened in every run
=============================

* East port. A list whose beat 0 is due by cycle ``P + 2`` is expected whole, beat for beat and
  entry for entry, and any other beat from the reset on is a mismatch. A beat 0 that is not
  followed by a beat with both ``east_valid`` and ``east_last`` high fails as "east list cut".
* West port. ``west_ready`` and ``west_query_credit`` are checked low from exactly ``P + 3`` to
  ``Q + 2`` and high at ``Q + 3``, which also confirms the bench's ``P`` in every core reset.
* ERROR reads. An event's report is required within 1 core cycle plus 4 fabric cycles, a pending
  one within 12 fabric plus 8 core cycles. A bit that a read has shown set before a fabric reset
  may not be set again after it by the same event. An event at ``P - 6`` or earlier with no report
  in flight is required across a core reset, and one from a beat at ``P + 2`` or later may never
  set its bit. Reads that show a bit set or clear narrow the time of the one report that could
  explain them.
* The bench checks itself. Every core reset that it applies must be four core cycles or longer
  (both in time and in core edges that sample the pin low), and at power-up ``ahb_hresetn`` may
  not rise before 4 fabric cycles after ``P + 3``. Both checks were seen to fail on a bad input:
  a three-cycle reset gave "bench: core_rst_n held low 3.000 ns over 3 edges", and the earlier
  start gave "bench: ahb_hresetn released at 13.450 ns, before 13.500 ns" in ``random +seed=2``.
* Control outputs (``west_ready``, ``west_query_credit``, ``east_valid``, ``east_last``) must
  be known from ``P + 4`` of the first core reset on, and ``ahb_hreadyout``, ``ahb_hresp`` and
  ``ahb_hrdata`` from the first fabric edge that samples ``ahb_hresetn`` low.

The earlier start released the fabric reset at the first fabric edge after 12 core cycles, which
at the fabric offset of 0.95 ns (seeds 2 and 9) was 0.05 ns too early under the corrected rule.
Every start now waits for the bound.

Runs and cases
==============

The sign-off allows twelve runs, which the bench already had, so the new cases went into
existing runs.

=================================  ================================================================
Run                                Cases
=================================  ================================================================
``core_reset +seed=4``             Starts with ``start=core_first`` from the simulator's random
                                   state (``+verilator+rand+reset+2``): the core reset from time 0,
                                   the fabric reset from the fourth core cycle, the core released
                                   first. ERROR, STATUS and both counts must read 0 after it.
                                   Added at the end: four core resets of exactly four cycles in
                                   mid-pass, with ``P`` at 200 to 203 cycles after the pass's
                                   first read, so at each of the four phases of the partitions'
                                   score output (a row every four cycles). Each is followed by a
                                   new tile whose swap pass and query pass give lists that are
                                   checked against the model.
``fabric_reset +seed=5``           Starts with ``start=fabric_first`` from the random state: the
                                   fabric reset from time 0, the core running from its start state
                                   for six cycles and then reset, the fabric released first, one or
                                   two fabric cycles after the earliest time allowed. ERROR, STATUS
                                   and counts read 0.
``list_cut +seed=8``               Ten core resets against a list's beat 0, due at ``P - 2`` to
                                   ``P + 5`` (2 beats by ``P + 2``, else 0), unchanged.
``fabric_report +seed=9``          Twelve fabric resets soon after a report is seen, unchanged.
``report_order +seed=10``          As before: clears against a report at moving offsets, clears
                                   while a report is pending, clears around both resets. Events
                                   from ``P - 30`` to ``P + 2``: those at ``P + 2`` must be lost,
                                   those at ``P + 1`` may be reported, and both offsets must have
                                   met all five phases of the fabric clock. Added: three fabric
                                   resets soon after a report is seen with a further event
                                   pending, which must be reported within the pending bound of
                                   the reset's end. The pending case at a core reset is now
                                   twelve cases with the first event at ``P - 4`` to ``P - 6``. A
                                   case is judged only when the reads show the first report's bit
                                   set at a fabric edge at or after ``P + 3``, because only then
                                   is that report surely still in progress at ``P + 3``. At least
                                   two must be judged.
=================================  ================================================================

Results
=======

The patched bench was run by the sign-off's bench check on the patched RTL (run ``eco1.bench``)
and, through ``make test-eco1-bench``, on the release 1.0 RTL (run ``eco1_bench_release_rtl``).

=================================  ===========  ===========  ===============================
Run                                Release 1.0  Patched RTL  Wall time (1.0 / patched)
=================================  ===========  ===========  ===============================
``random +seed=1``                 pass         pass         0.43 s / 0.70 s
``random +seed=2``                 pass         pass         0.43 s / 0.43 s
``swap +seed=3``                   pass         pass         0.22 s / 0.29 s
``workload``                       pass         pass         0.30 s / 0.57 s
``core_reset +seed=4``             pass         pass         0.52 s / 1.04 s
``fabric_reset +seed=5``           pass         pass         0.23 s / 0.19 s
``errors +seed=6``                 pass         pass         0.16 s / 0.29 s
``crossing +seed=7``               pass         pass         0.22 s / 0.23 s
``vectors``                        pass         pass         0.36 s / 0.56 s
``list_cut +seed=8``               FAIL         pass         0.61 s / 0.93 s
``fabric_report +seed=9``          FAIL         pass         0.28 s / 0.31 s
``report_order +seed=10``          pass         pass         0.62 s / 0.87 s
=================================  ===========  ===========  ===============================

The sign-off's bench check passed 16 of 16 items in 176 s, nearly all of it the simulator's
build. The twelve runs together simulate in 6.4 s on the patched RTL and 4.4 s on release 1.0.
``make test-eco1-bench`` took 157 s and passed: on release 1.0 only ``list_cut`` and
``fabric_report`` fail, each with its own messages. The split of events at ``P + 1`` and the
three judged pending cases came out the same on both RTLs.

Release 1.0 still cuts the lists whose beat 0 came at ``P + 3`` and reports again after a fabric
reset, with the same messages as before::

    MISMATCH at 2627.000 ns, core cycle 2628: east list cut: beat 0 in cycle 2627 without its last beat (east_valid 0 east_last 0)
    MISMATCH at 2651.000 ns, core cycle 2651: east list with beat 0 due in cycle P+3 of a core reset: 1 beats sent, expected 0
    MISMATCH at 2635.950 ns, core cycle 2636: ERROR bit 0 set again at 2634.700 ns after the fabric reset at 2629.700 ns by an event reported before it

Coverage and mutants
====================

Sign-off's coverage and mutant checks were run once on the patched RTL with this bench (run
``eco1.mut``, 103 s and 556 s):

==========================  =============================================
Figure                      Result
==========================  =============================================
line coverage               100 % (887 of 887)
branch coverage             100 % (263 of 263)
mutants, all                93.3 % (28 of 30, 1 set aside), at least 85 %
mutants, control            95 % (19 of 20), at least 70 %
==========================  =============================================

The three survivors are the ones that the run record of the bench, coverage and mutants of the
slice explains under "Left alive", with the same places and changes::

    survivor 3 (all): key_store.sv:89: 'reading | write_direct[macro]' stuck at 1 ... u_partition_0.u_key_store.macro_enable
    survivor 17 (all): key_ram.sv:17: '~reset_n' stuck at 1 in 'enable | ~reset_n' ... u_partition_4.u_key_store.u_key_ram_7.u_clock_gate.enable
    survivor 96 (control): register_sync.sv:136: '~count_request' inverted, in the logic of u_register_sync.snapshot_load

No port can see them in a zero-delay simulation. The first two make a key macro read, or its
clock run, in cycles whose read data the key register never takes, so they only cost power. The
third loads the count snapshot in every cycle while its request is high, so the fabric still
takes a whole snapshot that is fresher than the original's, and the interface gives the counts
only an upper bound on their lag. It breaks the crossing's hold, which only a check of the
snapshot's loads against the fabric's captures would see, and the sign-off's bench may not reach
inside the design for that. The ECO's patch moved the third one line down (it was line 135).

Events at ``P + 1``: the earlier miss
=====================================

The earlier bench required every event from a beat at ``P + 1`` to be lost, and ``report_order``
failed on both RTLs because two of five such events were reported. The review found that this
rule was wrong: a beat at ``P + 1`` is taken while the reset is under way, and its request can
reach the fabric before the reset clears it at ``P + 3``. The interface document was corrected
to put ``P + 1`` in the window that may or may not be reported, and the bench now checks that
rule. The test was not weakened: ``P + 2`` must still be lost, now checked at all five fabric
phases, and the RTL is unchanged. The run shows the same split as before::

    event at edge P+1 of a core reset, 0.510 ns after the last fabric edge: ERROR bit 1
    event at edge P+1 of a core reset, 1.010 ns after the last fabric edge: ERROR bit 1
    event at edge P+2 of a core reset, 0.510 ns after the last fabric edge: ERROR bit 0
    events at edge P+1 of a core reset reported: 2 of 5

The earlier pending case (events behind a report at ``P - 8``) also required more than the
corrected rule, since that report can end before ``P + 3``. Of the twelve new cases, three were
judged (first report's bit set 0.49 to 1.49 ns after ``P + 3``) and none of their pending events
was reported::

    event at P-2 behind the report of one at P-4: first bit set 0.990 ns after P+3, pending event     judged
    event at P-3 behind the report of one at P-5: first bit set -0.010 ns after P+3, pending event not judged

Not checked, or checked only in part
====================================

* The simulator is two-state, so the checks that outputs are never unknown can't fail in these
  runs. They take effect only in a four-state simulation.
* The random start comes from the simulator's own option in the run's arguments, for two runs.
  Where the sign-off's gate-level check gives its own start state, these two runs may take the
  option given last.
* The bench can't see the partitions' score strobe, so the four phases of the four-cycle resets
  are the four offsets from the pass's first read. A three-cycle reset at one of them (the
  self-check's bad input) did not shift the next list, so the shift that the interface warns of
  was not reproduced, and the four-cycle cases show only that legal resets keep the lists right.
* A pending event at a core reset is judged only where the first report's bit is set at or
  after ``P + 3`` (3 of 12 cases). The bench can't tell when a report ends, so elsewhere a pending
  event across a core reset may or may not be reported.
* A clear in the first cycle after a fabric reset has nothing to clear, because ERROR is at its
  reset value. Only its response and the transfers that follow it are checked.
* An event accepted within two fabric cycles of a fabric reset may have set its bit at the edge
  before the reset, which no read can show, so the bench allows one report and checks that there
  is no second.
* Outside the constructed cases, the bench takes an event within 12 fabric plus 12 core cycles
  of an earlier one of its class as pending behind it.
* The gate-level runs of the new bench were not made, so the random-start cases ran on the RTL
  only.

Commands
========

::

    make eco1-sources BUILD=build THREADS=4
    signoff run signoff/selenge_idx_eco1.toml --only bench --out build/signoff/eco1.bench -j 4
    make test-eco1-bench BUILD=build THREADS=4
    signoff run signoff/selenge_idx_eco1.toml --only coverage,mutants --out build/signoff/eco1.mut -j 4
