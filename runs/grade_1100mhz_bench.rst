==============================================
1.1 GHz grade, the slice bench at any period
==============================================

Sign-off runs the bench with ``+period_ns`` from the design description. Release 1.2's bench (the
bench under ``tb/`` with ECO 1's bench patch) on release 1.2's RTL, with every run at 0.909 ns, passes
every run but ``report_order`` (seed 10), which fails its own phase coverage (run grade-bench-0)::

    MISMATCH at 13628.740 ns, core cycle 14977: no event at edge P+1 of a core reset came 0.5 to 1.0 ns after a fabric edge
    MISMATCH at 13628.740 ns, core cycle 14977: no event at edge P+2 of a core reset came 0.5 to 1.0 ns after a fabric edge
    BENCH FAIL

The sweep around a core reset moved its event one core cycle an iteration, five iterations for edge
``P + 1`` and five for ``P + 2``. At 1.0 ns against 2.5 ns the five steps fall once in each fifth of
the fabric cycle. At 0.909 ns two of them share a fifth and one fifth is never reached, whatever the
fabric's phase or drift. The design is not at fault: the stimulus counted on the 2:5 ratio, which the
specification does not promise.

The fix is a bench patch of its own, ``eco/grade_1100mhz_bench.patch``, applied after ECO 1's patches
(``make grade-sources``) for the grade and what follows it. It changes only ``tb/selenge_idx_tb.sv``.
Releases 1.0, 1.1 and 1.2 keep their benches.

What the patch changes
======================

The sweep now places each event against the fabric edges, which it computes from the two periods.
Among the next 16 core edges it takes the one that puts the event at ``P + 1`` or ``P + 2`` nearest to
the middle of the fifth it still needs. Where no core edge falls in that fifth, as at exactly 1.25 ns
against 2.5 ns, where core edges meet only two fabric phases, the fabric clock's next low phase is
stretched once by the missing phase, as an asynchronous clock's drift would move it, and the search
is made again. Each iteration prints its fifth, and five lines close the sweep with its phase table.
Every check of the test stays, and the other runs and the figure lines are unchanged.

Reading the bench for other places that count on 1.0 ns found five more, which the same patch fixes:

#. Clock halves were each half of the period, which the simulator rounds to whole picoseconds, so
   the core ran at 0.910 ns and a fabric at +2000 ppm at 2.506 ns while the bench's bounds used
   0.909 and 2.505 ns. Both halves are now whole picoseconds that add up to the period, and the core
   reset's power-up edge ``P`` is the first rising edge, not half a period.
#. In ``report_order`` the offsets of one event against a clear stepped in core cycles against a clear
   placed in fabric cycles. At 0.8 ns no report came after the clear. They now step in 0.4 fabric
   cycles, which is the same at 1.0 ns.
#. In ``report_order`` the case of an event pending behind a report at a core reset used leads of 4 to
   6 core cycles. At 1.25 ns no case could be judged. The lead and the first event's phase now come
   from both periods, and 8 of the 12 cases are judged at every period.
#. In ``crossing`` the fabric reset with an event inside it was released two fabric cycles after the
   event's beat, so whether the request crossed inside the reset was left to the phase. With exact
   clocks the one-sided acknowledge fault escaped at 1.0 ns. The reset is now held until a core
   cycle and four fabric cycles after the beat.
#. In ``fabric_report`` the reset driven by a seen report meets a request still high only when the
   core's third edge after the bit is set comes after the next fabric edge. At 0.909 ns that happened
   in some phases only, and release 1.2's bench missed ECO 1's own fault (the error acknowledges given
   release 1.0's fabric reset back, run grade-faults-0). The first case now places its event so that
   it happens, with a self-check that the event is taken at the placed edge.

The report and further-report bounds, the fabric-reset, STATUS and count bounds, the power-up and
four-cycle reset checks, the watchdogs and the stimulus offsets of ``list_cut`` and ``crossing`` hold
in both clocks' units or at any period from 0.8 to 1.25 ns, and were left as they are.

Runs
====

``make grade-bench`` runs sign-off's lock, design, bench and coverage checks on both levels at 909 ps
and at 1000 ps (descriptions ``score_partition_909ps.json`` and so on, made by
``scripts/grade_design.py``; the partition is tested where it stands with the same twelve runs). The
test command runs the two at 909 ps.

===============  =================================================  ==========================
Run              What ran                                           Result
===============  =================================================  ==========================
grade-bench-0    release 1.2's bench, top at 0.909 ns               bench 15 of 16: report_order
                                                                    fails as above; 1.0 ns
                                                                    passes 16 of 16
grade-bench-1    top at 909 ps                                      PASS lock, design, bench
                                                                    16 of 16, coverage
grade-bench-1    top at 1000 ps                                     PASS, 16 of 16
grade-bench-1    partition at 909 ps                                PASS, bench 15 of 15
grade-bench-1    partition at 1000 ps                               PASS, bench 15 of 15
grade-bench-2    ``report_order`` alone at 0.8, 0.909, 1.0 and      PASS, 12 of 12 at each
                 1.25 ns, at ``+fabric_ppm`` of -2000, 0 and 2000,  period
                 each at the seed's phase and at ``+fabric_phase_
                 ns`` 0.2, 1.25 and 2.2
===============  =================================================  ==========================

Coverage is 100% of lines and branches at both periods (887 lines and 263 branches of the top's RTL,
325 and 106 of the partition's). The workload gives 2.000 tokens per cycle and a latency of 25
cycles at both. Sign-off reports the core clock applied at 0.909 ns, where the bench before the patch
ran it at 0.910 ns. ``report_order`` simulates 21 us at 0.909 ns and 22 us at 1.0 ns in under a second
(0.80 and 0.75 s in grade-bench-1), against 21 us before. In grade-bench-2 the fabric clock was stretched in no
run at 0.8 or 0.909 ns, twice over the runs at 1.0 ns and 163 times over those at 1.25 ns.

The sweep's phase table, from the ``report_order`` run of grade-bench-1 (event time after the last
fabric edge, and the ERROR bit read after the reset):

==========================  ==================  ==================  ==================  ==================
Fifth of the fabric cycle   ``P + 1``, 909 ps   ``P + 2``, 909 ps   ``P + 1``, 1.0 ns   ``P + 2``, 1.0 ns
==========================  ==================  ==================  ==================  ==================
0, 0.0 to 0.5 ns            0.274 ns, bit 0     0.137 ns, bit 0     0.010 ns, bit 0     0.010 ns, bit 0
1, 0.5 to 1.0 ns            0.702 ns, bit 1     0.791 ns, bit 0     0.510 ns, bit 1     0.510 ns, bit 0
2, 1.0 to 1.5 ns            1.356 ns, bit 1     1.218 ns, bit 0     1.010 ns, bit 1     1.010 ns, bit 0
3, 1.5 to 2.0 ns            1.783 ns, bit 0     1.645 ns, bit 0     1.510 ns, bit 0     1.510 ns, bit 0
4, 2.0 to 2.5 ns            2.210 ns, bit 0     2.298 ns, bit 0     2.010 ns, bit 0     2.010 ns, bit 0
==========================  ==================  ==================  ==================  ==================

An event at ``P + 1`` is reported at 2 of 5 phases and one at ``P + 2`` never, at both periods, as the
interface's rule allows (Where requests meet).

Faults
======

``tests/faults/one_sided_acknowledge_reset.patch`` clears the fabric's error acknowledge by the core
reset alone. It is written against release 1.0's ``register_sync.sv``, and ECO 1 rewrote the line
it edits, so it applies neither to release 1.2's RTL nor before ECO 1's RTL patch, which then fails
instead. The same fault on release 1.2's RTL is ``tests/faults/grade_one_sided_acknowledge_reset.patch``,
a further ECO patch as ``tests/faults/eco1_repeated_report.patch`` is. Both stand as faults of the
grade's configurations, which sign-off plants in a copy of the project before ``make grade-sources``
(``make grade-faults``):

.. list-table::
   :header-rows: 1
   :widths: 16 30 27 27

   * - Run
     - Fault
     - Top, 909 and 1000 ps
     - Partition, 909 and 1000 ps
   * - grade-faults-1
     - one-sided acknowledge (``grade_one_sided_acknowledge_reset``)
     - caught by ``crossing``
     - caught by ``crossing``
   * - grade-faults-1
     - ECO 1's repeated report (``eco1_repeated_report``)
     - caught by ``fabric_report``
     - caught by ``fabric_report``
   * - grade-faults-0
     - ECO 1's repeated report on release 1.2's bench
     - 909 ps: missed by ``fabric_report`` (only the sweep of ``report_order`` fails); 1000 ps:
       caught by ``fabric_report``
     - not run

In every run of grade-faults-1 sign-off's faults check passes, 2 of 2: the crossing test ends in
``ERROR bit 0 clear ..., an event was due by then`` and fabric_report in ``ERROR bit 0 set again
... after the fabric reset ... by an event reported before it``.

A variant that changes only the reset's condition and keeps ECO 1's reset value also failed the bench
at both periods, in ``crossing`` (grade-bench-2, not kept as a fault).

What the RTL assumes of the period
==================================

The RTL was read for rules stated in one clock's cycles that another clock must meet. Nothing was
changed; each holds from 0.8 to 1.25 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Assumption
     - Holds at 0.909 ns
     - Rule
   * - An error request raised by a beat at ``P - 6`` stays high from ``P - 5`` to ``P + 3``, eight
       core cycles, and a fabric edge must sample it
     - 7.3 ns against a fabric cycle of 2.5 ns
     - Interface, Where requests meet (a core reset alone), stated in core edges only
   * - ``reset_pass`` is high for at least four core cycles after a minimum core reset, and a fabric
       edge must fall inside for STATUS bit 4
     - 3.6 ns against 2.5 ns plus the synchronizer's window; fails below about 0.63 ns
     - Interface, Resets (four cycles at least, shown in STATUS bit 4); the ratio is not stated
   * - Error and count handshakes and the STATUS synchronizers are self-timed
     - yes, bounds given in both clocks
     - Interface, Timing of register content; specification, Crossings
   * - At power-up the fabric reset stays low until four fabric cycles after ``P + 3``
     - yes, stated in both clocks
     - Interface, Resets
   * - Two-stage synchronizers on ``core_clk`` resolve in one 0.909 ns cycle
     - not judged
     - Specification, Crossings and Resets fix two stages; no rule gives a failure rate
   * - One-cycle stages planned for 1.0 ns: the spine broadcast of about 470 um, the edge channels,
       the merger's two compare levels, the macro read
     - met at the clock tree stage (grade timing study)
     - Specification, Pipeline and latency (in cycles) and Floorplan; timing sign-off judges them

Found by reading, not tied to the period: during a core reset the count snapshot is reloaded every
cycle (its enable includes the reset) while ``count_request`` falls. A fabric capture of the snapshot
that was started by the rising request just before the reset can then meet a changing bus, against
the scheme that sign-off's crossing check takes for it (held while the request is high). In
zero-delay simulation it is harmless, and STATUS bit 4 clears the counts once the reset is seen, but
in silicon a read in between could return a mixed count. The RTL is release 1.2's and was not
changed; the bench does not test it.

Not run
=======

* At 0.8 ns ECO 1's own fault can't be caught: ``fabric_report``'s case needs three core cycles longer
  than a fabric cycle. The grade's periods, 0.909 and 1.0 ns, catch it.
* The mutant checks stay at 1.0 ns on release 1.2's bench, and no gate-level run was made with the
  patch.
* The wider matrices that the patch was developed on (each of ``report_order``, ``crossing`` and
  ``fabric_report`` at four periods, three drifts and five phases) ran in a scratch simulator build
  with simple models of the key macro and clock gate, not in sign-off's; only the runs in the tables
  above are sign-off's.
