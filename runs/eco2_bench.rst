==============================================
ECO 2 bench: the count snapshot through resets
==============================================

In release 1.3 the clock gate of the count snapshot in ``register_sync`` is enabled by
``snapshot_load | core_reset``, so the snapshot reloads in every core cycle of a core reset. A
fabric capture of a request that the reset cut can still be on its way, and then it samples a
snapshot that moved after the request rose (Selenge-IDX design review, row G8). In zero-delay simulation the
capture takes either the old or the new value whole, and both are counts the register may show, so
no read at the pins tells the fault apart. ECO 2's RTL patch closes the gate during a core reset
(``snapshot_load & ~core_reset``).

Two pieces check the fix. The RTL patch adds the assertion ``count_snapshot_held`` to
``register_sync``, and the bench patch ``eco/eco2_bench.patch`` adds the ``count_reset`` test that
drives the resets the assertion needs. Both are applied by ``make eco2-sources`` with the other
patches. The bench patch changes only ``tb/selenge_idx_tb.sv`` and the plusargs of one run.

The snapshot assertion
======================

At every fabric capture that is not a clear, ``count_snapshot_held`` asserts that
``{pass_snapshot, list_snapshot}`` still equals the snapshot as the last rising request left it.
Captures are not judged after a core reset shorter than 8 cycles has ended since that rise, since
the interface claims nothing for such resets (Selenge-IDX interface, section "Counts at a core
reset"). It is clocked by ``fabric_clk`` and disabled by ``scan_en``, and its few registers drive
no output, so synthesis drops them and the netlist is unchanged.

The check lives in the RTL because sign-off's design check does not let the bench reach inside the
design. A first version of the bench bound a checker module into ``register_sync``, and the design
check failed it on ``bench/inside``. Assertions are allowed in the RTL.

The count reset test
====================

The test (``count_reset``) places core resets of 8, 9 and 10 cycles so that edge ``P + 3``, where
the reset clears the count request, meets each window of a request's handshake at its first and at
its last core edge. We place them from the pins. The bench keeps its own copy of the crossing's
flops (``core_rst_n`` through the reset synchronizer, the request, its two fabric stages, the
capture flag and the acknowledge's two core stages), clocked by its own clocks and resets, and
looks ahead over the edges that the two periods give.

Each reset comes in the second pass of a new tile, after the first list, so PASS_COUNT reads 2 and
LIST_COUNT 1 before it. The bench reads a register in every fabric cycle around the reset and
checks the interface's rule for a core reset alone. PASS_COUNT and LIST_COUNT must read 0 from the
cycle after STATUS bit 4 first reads 1, and this includes the count read in the first fabric cycle
after ``core_rst_n`` rises and those after bit 4 clears. The test fails if no core edge within 40
meets a wanted window edge, if a reset meets another window than the one placed, if some window is
never met, or if STATUS bit 4 never reads 1.

Sign-off allows twelve runs and there are twelve already, so the test runs after ``errors`` in the
same run (``+test=errors +seed=6 +then=count_reset``). The ``errors`` test runs first and is
unchanged, and so are the other eleven runs.

=========================  ===================================================================
Window                     Handshake at edge ``P + 3``
=========================  ===================================================================
before the fabric sees it  request high, synchronized request low
synchronizer to capture    synchronized request high, capture not yet made
after the capture          capture made, request or acknowledge still high in the core
=========================  ===================================================================

At both periods the acknowledge reaches the core before the capture. Its second core edge comes at
most 2 core cycles after the synchronized request rises, and the capture 2.5 ns after it. So the
third window is taken as the rest of the handshake after the capture, while the request or its
acknowledge is still high at the core.

Runs
====

``make RELEASE=1.4 THREADS=4 eco2-bench-909ps`` and ``eco2-bench-1000ps`` run sign-off's lock,
design, bench and coverage checks on ECO 2's sources. ``make RELEASE=1.4 THREADS=4
test-eco2-bench`` runs the bench at 909 ps on the same sources with release 1.3's enable line put
back after ECO 2's RTL patch, so the assertion is present. That last patch is made from the fault
``tests/faults/eco2_release_1.3_snapshot.patch``, which the make rule applies to a scratch folder,
and so it is the one that sign-off's fault check adds. Only ``test-eco2-bench`` is part of
``make test``, and the bench itself is run by the ECO's sign-off.

=======================  ==================================================  ==========
Run                      Result                                              Time
=======================  ==================================================  ==========
eco2-bench-909ps         lock, design, bench (16 of 16) and coverage PASS,   5 min 15 s
                         898 of 898 lines, 269 of 269 branches
eco2-bench-1000ps        the same                                            4 min 59 s
test-eco2-bench          the count reset run and ``list_cut`` fail on the    2 min 49 s
                         assertion alone, the ten others pass
=======================  ==================================================  ==========

Coverage rose from the grade bench's 887 lines and 263 branches (run record "1.1 GHz grade, the
slice bench at any period") because the assertion's registers are RTL and are counted. The twelve
runs simulate in 6.6 s together at 909 ps and 6.8 s at 1000 ps, the count reset run in 0.8 s and
0.6 s.

The placed resets, from the count reset run's logs in ``eco2-bench-909ps`` and
``eco2-bench-1000ps`` (time of ``P + 3`` after the last fabric edge). The last column is from the
same run repeated by hand on ``test-eco2-bench``'s build with the simulator's error limit raised,
at each period.

====  ======  ==========================  ============  ============  ======================
Case  Length  Window and edge             909 ps        1000 ps       Release 1.3
====  ======  ==========================  ============  ============  ======================
0     8       before it sees it, first    0.701 ns      0.640 ns      held
1     9       synchronizer to capture,    0.207 ns      0.140 ns      assertion
              first
2     10      after the capture, first    0.849 ns      0.640 ns      held
3     8       before it sees it, last     1.718 ns      1.640 ns      assertion
4     9       synchronizer to capture,    1.905 ns      2.140 ns      held
              last
5     10      after the capture, last     0.956 ns      1.140 ns      held
====  ======  ==========================  ============  ============  ======================

On ECO 2's RTL every window was met twice at both periods. All six count reads in the first fabric
cycle after a reset came after STATUS bit 4 had read 1, and all six read 0.

Release 1.3's RTL
=================

In ``test-eco2-bench`` the assertion stops the count reset run at its first failure, case 1::

    [12063.000 ns] %Error: register_sync.sv:247: Assertion failed in selenge_idx_tb.dut.u_register_sync.count_snapshot_held: count snapshot not held: pass 0 list 0 at the fabric capture, pass 2 list 1 at its rising request

The capture is exposed only when the fabric's first stage took the request before the fabric edge
after ``P + 2``. The core-in-reset bit crosses through two fabric stages as the request does, one
core cycle ahead of the request's fall, so any later capture meets a clear. That rules out the
first edge before the fabric sees the request. At the last edge between the synchronizer and the
capture the reload at ``P + 3`` takes the count the snapshot already held, and the zero of
``P + 4`` comes after the capture.

The fault also shows in other runs whose resets happen to meet a request in flight, ``list_cut``
at 909 ps and, run by hand at 1000 ps, ``list_cut``, ``core_reset`` and ``report_order``. So
``test-eco2-bench`` asks every other run to pass or to fail on the same assertion alone, and the
count reset run to fail on it alone. Run on ECO 2's RTL, with the last patch left out of its list
and folders of its own, the check fails as it must::

    make RELEASE=1.4 THREADS=4 test-eco2-bench XB_DIR=build/flow/selenge_idx_eco2_bench_fixed \
        XB_OUT=build/signoff/selenge_idx_eco2_bench_fixed 'XB_PATCHES=$(X_PATCHES)'
    PASS  bench        16 of 16 items passed, 154 s
    CHECK FAILED: run test=errors,seed=6,then=count_reset does not fail with the snapshot assertion alone

The count reset test's own window check was also seen to fail once, on a copy of the bench that
asked for the first window in all six cases: ``no count reset met the window between the
request's synchronizer and the capture``, and the same for the window after the capture.

Not checked
===========

* The assertion runs on RTL alone. The netlists are flat and have no ``register_sync``, so on a
  netlist the count reset test places its resets and checks its reads, but the snapshot is not
  judged. No gate-level run was made here.
* The bench's reckoning of the window is not compared with the handshake inside the design, since
  the bench may not read it. A reckoning that differed from the design would place a reset in
  another window than the one it names, and the test would not notice. The assertion still judges
  every capture.
* The assertion judges a capture made during a core reset before the reset's length is known, so
  it is stricter than the interface's rule for resets shorter than 8 cycles. ECO 2's RTL holds the
  snapshot through any reset and passes. On release 1.3's RTL at 1000 ps, ``core_reset`` fails it
  once inside one of its 4-cycle resets, next to failures in resets of 10 and 184 cycles (found
  with a copy of the sources that printed each reset's length).
* ``test-eco2-bench`` runs at 909 ps only. The runs at 1000 ps on release 1.3's RTL above were made
  by hand outside sign-off.
* Mutants and sign-off's fault check were not run. The fault was checked only through
  ``test-eco2-bench``, which applies it with ``--fuzz=0`` after ECO 2's RTL patch.
* The third window could not be met in its literal sense at these periods, as explained above.
