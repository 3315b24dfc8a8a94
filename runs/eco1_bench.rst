==========================================
ECO 1 bench: resets, reports and clears
==========================================

Change 1.1 makes east lists whole at a core reset and stops a fabric reset from reporting an
event a second time. It also corrects the specification on two points that the RTL already
follows: a core reset discards the core's unreported events, and an ERROR clear stays in the
register file. The bench change is ``eco/eco1_bench.patch``, applied with the RTL patch by
``make eco1-sources``. It adds three runs and tightens the checks that accepted release 1.0
behaviour.

Checks tightened in every run
=============================

* East port. The bench no longer ignores ``east_valid`` for six cycles after a core reset. A list
  whose beat 0 is due by cycle ``P + 2`` is expected whole, beat for beat and entry for entry, and
  any other beat from the reset on is a mismatch. A beat 0 that is not followed by a beat with both
  ``east_valid`` and ``east_last`` high fails as "east list cut".
* West port. ``west_ready`` and ``west_query_credit`` are checked low from exactly ``P + 3`` to
  ``Q + 2`` and high at ``Q + 3``, where the bench had a six-cycle margin. This also confirms the
  bench's ``P`` (the first core edge after the pin falls) in every core reset of every run.
* ERROR reads. An event's report is required within 1 core cycle plus 4 fabric cycles (was 3 core
  cycles), a pending one within 12 fabric plus 8 core cycles (was 12 plus 12). An event whose bit a
  read has shown set before a fabric reset may not set it after the reset. An event at edge
  ``P - 6`` or earlier with no report in flight is required across a core reset, and one from a
  beat at ``P + 1`` or ``P + 2`` may never set its bit. An event inside a fabric reset is required
  within 8 fabric plus 4 core cycles of the reset's end. Reads that show a bit set or clear narrow
  the time of the one report that could explain them, so that a report at the clear's edge, a
  report after a clear and a second report are all judged exactly where the reads allow it.

New runs
========

=============================  =====================================================================
Run                            Cases
=============================  =====================================================================
``list_cut +seed=8``           Ten core resets, each with the next pass running and a one-beat query
                               (QUERY_FRAME) 6 to 12 cycles before ``P``. Beat 0 of the pass's list is
                               due at ``P - 2`` to ``P + 5`` (``P + 2`` and ``P + 3`` twice each).
                               Beats are counted per reset (2 by ``P + 2``, else 0), and every offset
                               from ``P - 2`` to ``P + 5`` must have been met.
``fabric_report +seed=9``      Twelve fabric resets while passes run, each near a list's beats. The
                               reset starts 0 to 2 fabric cycles after a read first shows the report
                               and lasts 1 to 4 cycles. ERROR is read every fabric cycle and must stay
                               0 after the reset. Every case must have seen its report.
``report_order +seed=10``      Sixteen clears against one report at moving offsets (before, at the
                               same edge and after must each occur). Four clears while a further
                               report is pending, which must set the bit again. Clears before a fabric
                               reset, lost in its data phase and in the first cycle after it, with an
                               event inside each reset. A clear during a core reset and a clear and
                               reads in the first fabric cycle after one. 24 events from ``P - 30``
                               to ``P + 2`` of a core reset at all five phases of the fabric clock,
                               with a refill streaming. Two events pending behind a report at ``P - 8``
                               when a core reset acts, which must never set the bit.
=============================  =====================================================================

Results
=======

The patched bench was run by the sign-off's bench check on the patched RTL (run ``eco1.bench``)
and, through ``make test-eco1-bench``, on the release 1.0 RTL (run ``eco1_bench_release_rtl``).

=============================  ===========  =====================  ==========================
Run                            Release 1.0  Patched RTL            Wall time (1.0 / patched)
=============================  ===========  =====================  ==========================
the nine release runs          pass         pass                   0.3 to 0.9 s each
``list_cut +seed=8``           FAIL         pass                   1.2 s / 1.0 s
``fabric_report +seed=9``      FAIL         pass                   0.4 s / 0.5 s
``report_order +seed=10``      FAIL         FAIL (listed miss)     0.5 s / 0.8 s
=============================  ===========  =====================  ==========================

The whole bench check takes 147 s, nearly all of it the simulator's build. The twelve runs
together simulate in 6.9 s.

Release 1.0 cuts both lists whose beat 0 came at ``P + 3``::

    MISMATCH at 2623.000 ns, core cycle 2624: east_valid 1 where no list beat is due
    MISMATCH at 2624.000 ns, core cycle 2625: east list cut: beat 0 in cycle 2624 without its last beat (east_valid 0 east_last 0)
    MISMATCH at 2648.000 ns, core cycle 2648: east list with beat 0 due in cycle P+3 of a core reset: 1 beats sent, expected 0

and reports again after 8 of the 12 fabric resets (those soon after the bit was set)::

    MISMATCH at 2630.950 ns, core cycle 2631: ERROR bit 0 set again at 2629.700 ns after the fabric reset at 2624.700 ns by an event reported before it
    MISMATCH at 2770.950 ns, core cycle 2771: ERROR after a fabric reset that followed a report: register 008 read 00000001, expected 00000000

In ``report_order`` the clear met a report 10 times before it, twice at its edge and 4 times
after it, the same on both RTLs. All other cases passed on both.

Listed miss: events at ``P + 1``
================================

The rule that an event from a beat accepted at edge ``P + 1`` or later is never reported does
not hold on either RTL. Of five one-beat queries accepted at ``P + 1``, the two that came 0.51 ns
and 1.01 ns after a fabric edge set QUERY_FRAME, and the other three did not. All five at
``P + 2`` were lost, as were both pending events. The case fails the same way on both RTLs::

    event at edge P+1 of a core reset, 0.510 ns after the last fabric edge: ERROR bit 1
    MISMATCH at 11063.740 ns, core cycle 11064: event from a beat at edge P+1 of a core reset reported

The check stays as the rule states it, so ``report_order`` fails on the patched RTL and
``make test-eco1-bench`` stops there. The case is consistent with a request that the core raises
at ``P + 1`` and its reset clears two edges later, which the fabric samples at some phases. The
bound that the RTL meets in these runs is "``P + 2`` or later", with ``P + 1`` in the window that
may or may not be reported. Either the rule or the RTL has to change before the bench can pass.

Not checked, or checked only in part
====================================

* A clear in the first cycle after a fabric reset has nothing to clear, because ERROR is at its
  reset value and no report landed at that edge in these runs. Only its response and the
  transfers that follow it are checked.
* A clear lost in a fabric reset is seen only through an event inside the reset, whose report
  must survive.
* An event accepted within two fabric cycles of a fabric reset may have set its bit at the edge
  before the reset, which no read can show, so the bench allows one report and checks that there
  is no second.
* The documents do not say how long a report lasts. Outside the constructed cases, the bench
  takes an event within 12 fabric plus 12 core cycles of an earlier one of its class as pending
  behind it, and then requires it only within the further-report bound.
* Events at ``P - 5`` to ``P`` may or may not be reported, and all were in these runs.
* Only the sign-off's bench check was run. Coverage, mutants and the gate-level runs of the new
  bench were not.

Commands
========

::

    cp <RTL patch> eco/eco1_rtl.patch       # local only, not committed
    make eco1-sources BUILD=build THREADS=4
    signoff run signoff/selenge_idx_eco1.toml --only bench --out build/signoff/eco1.bench -j 4
    make test-eco1-bench BUILD=build THREADS=4

The ECO's sign-off configuration had no macro entries, so its bench could not elaborate the key
macro. The entries of the release configuration were added to it.
