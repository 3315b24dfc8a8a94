==========================
Selenge-IDX design review
==========================

The plan was reviewed against the requirements before design work, by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across boundaries and corners, clock and
power plans, and the design's own hazards. Each row below is a fault that a case showed, with the fix
now in the plan and the test or run that covers it. Rows R1 to R11 come from the first review of the
plan, rows S1 to S3 from a second one, rows C1 to C5 from the review of change 1.1 (ECO 1), and
rows G1 to G4 from the review of the 1.1 GHz grade's plan, and rows G5 and G6 from the review of its timing
record.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 26 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A broadcast register in the middle of the spine must feed columns 0 and 1 through a second
       bundle running back west. Between x = 20 and 246 um that puts about 550 wires on 437 M4 and
       M6 tracks, 125% of the channel.
     - One broadcast register where the spine leaves the west region drives all eight partitions'
       input registers, about 470 um in one cycle.
     - Top placements top-2 to top-4 and routes top-route-1 to top-route-4: global routing ends with
       no overflow, and the broadcast paths meet setup at SS in the whole sign-off run of the top.
   * - R2
     - high
     - If 32 columns synthesize to 27,000 cells, a "nearest to 22,000" rule over all widths picks
       about 24 columns. 64 values then split 24, 24 and 16, a row takes six cycles, and the chunk,
       column-to-macro map and four-cycle slot all break.
     - ``COLUMNS`` may only be 32 or 16. It is fixed at 32 (see S3).
     - First-synthesis cell counts at 32 and 16 columns in the run table; ``FIGURE tokens_per_cycle``
       of the workload run.
   * - R3
     - medium
     - The sign-off cell ceiling of 44,000 lets synthesis produce 66,000 cells, three times the
       estimate, before the size check fails.
     - The ceiling stays, because synthesis settings alone move the count by half. The outline is
       derived from the measured count at RTL freeze, and every synthesis reports its count against
       22,000 and 18,000.
     - Cell counts in the run table at every synthesis.
   * - R4
     - medium
     - A column group (8 multipliers, alignment, group adder and 128 key bits, about 3,000 cells)
       plus five hold buffers on each of 150 macro inputs fills a 14 x 42 um channel to 70 to 90%,
       while the inner strip stays under 20% full.
     - Channels widen to about 18 um and hold only the key register slice, the chunk multiplexer and
       the hold buffers. Multipliers, alignment and the adder tree move to the inner strip.
     - Partition placements place-1 to place-3 and routes route-1 to route-4: no global-route
       overflow, and the macro inputs keep their hold at FF.
   * - R5
     - medium
     - Three 26-bit compare-exchange levels in one cycle of the batch sorter take about 1.03 ns at SS,
       before clock-to-output, setup, uncertainty and OCV.
     - Three stages of two levels. The latency table becomes 25 of 28 cycles.
     - Top placement top-2 onwards and the whole sign-off run of the top (setup at SS);
       ``FIGURE latency_cycles 25`` of the workload run.
   * - R6
     - medium
     - At 45 to 70 mW a partition, with the macro clock energy on top of the 4 mW estimate, the slice
       is 2.4 to 3.6 W/mm2, and a stock-like top grid drops 2.0 to 2.9% against a 2.0% share.
     - The limit is split 0.7% to the partition and 2.3% to the top. Macro clocks are gated. The
       density is derived in the specification, and the top's M8 and M9 straps and feed points are
       sized from an early drop run.
     - Early drop runs drop-1 to drop-7, and the ir check of the whole sign-off runs at both
       levels.
   * - R7
     - high
     - A core reset after beat 2 of a query, with the source not reset, leaves a five-beat count that
       never realigns, so every later query and list is wrong. A query on an empty half after reset
       had no outcome and could hold the port.
     - Framing restarts at ``west_last``, separately for each kind. A malformed query or refill and a
       query on an empty half are dropped with a sticky error.
     - Testbench runs ``core_reset`` and ``errors``, each followed by a checked list.
   * - R8
     - high
     - The source sends five queries and then 2,048 keys. Queries 3 to 5 wait at the head of the
       one-lane port, keys start at cycle 1,541, and the slice idles 1,034 cycles a tile
       (1.42 tokens per cycle).
     - ``west_query_credit`` is high while a query register is free and a query starts only then.
       Keys are refused only during the swap hold, and extra keys are dropped with a sticky error.
     - Testbench run ``workload`` (five queries per tile, at least two swaps, a source that prefers
       queries): ``FIGURE tokens_per_cycle 2.000``.
   * - R9
     - high
     - The fabric reset ends at F0 and the AHB master issues at F2, while a two-stage synchronizer
       still holds the register port in reset, so a write is lost and an ID read returns 0.
     - The register port uses ``ahb_hresetn`` directly, deasserted synchronously as on any AHB-Lite
       bus.
     - Testbench runs ``fabric_reset`` and ``core_reset``, each with an AHB write and read in the
       first cycle after the reset ends.
   * - R10
     - medium
     - A one-cycle core error pulse sampled by a synchronizer on the 2.5 ns fabric clock is caught
       about 40% of the time, and a core-side sticky level has no path for write-one-to-clear.
     - Errors cross by a four-phase request and acknowledge per class (see S2), and the sticky bit
       lives in the fabric domain.
     - Testbench runs ``errors`` and ``crossing`` (fabric clock off by 2,000 ppm, so errors arrive at
       every phase), and the crossings check of the whole sign-off runs.
   * - R11
     - medium
     - A core reset at row 60 leaves the merger holding the abandoned pass's candidates, because its
       synchronous reset sits behind a clock gate that the same reset disables, and the first list
       after reset merges against them.
     - The merger restarts on the first batch of every pass. Every ``clock_gate`` enable includes its
       domain's reset.
     - Testbench run ``core_reset`` (a core reset mid-pass, then a checked pass), and the four-state
       simulation ``make reset-x-check``, in which no control output is unknown after reset.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 26 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - With five queries per tile, queries 3 and 4 must load by cycles 1,024 and 1,536, inside the
       next tile's 2,048-beat refill. If ``west_last`` of a query ended the refill's beat count, a
       query could never come between key beats, so a source must hold it back until the refill
       ends near cycle 2,053, and the slice idles about 1,030 cycles a tile (1.42 tokens per cycle).
     - Query and key beats are framed separately, ``west_last`` ends only its own kind, and any
       interleaving is legal. The source sends a waiting query ahead of keys whenever credit is high.
     - Testbench run ``workload``, whose source interleaves queries with key beats
       (``FIGURE tokens_per_cycle 2.000``).
   * - S2
     - high
     - With one toggle per error event, two events in consecutive core cycles make a 1 ns pulse on
       the toggle that the 2.5 ns fabric clock can miss, so an error goes unreported. After a reset of
       one side alone, a toggle left at 1 shows an edge and sets a false error bit.
     - A four-phase request and acknowledge per error class. Events are merged while a request is
       pending, and request and acknowledge both reset to zero.
     - Testbench run ``crossing`` (pairs of events one core cycle apart at drifting clock phases,
       and a reset of one side alone after an odd number of events), and ``errors``.
   * - S3
     - high
     - If the first synthesis gave 31,000 cells at 32 columns and 17,000 at 16, choosing the count
       nearer 22,000 would take 16 columns. The slice then scores one token per cycle, and the last
       chunk enters the multipliers at cycle 9, so the last east beat moves from cycle 25 to 29,
       beyond the 28-cycle bound.
     - ``COLUMNS`` is fixed at 32. A partition that comes out large is reduced or resized before RTL
       freeze, within the 44,000-cell ceiling.
     - Testbench run ``workload`` (``FIGURE tokens_per_cycle 2.000``, ``FIGURE latency_cycles 25``),
       and the cell counts columns-32 and columns-16 in the run table.

Change 1.1
==========

The review had the change's rules and the RTL patch, and worked clears, events and both resets
against each other at every offset in a bench of its own, with the synchronizers also modelled one
cycle late. Both RTL changes held in every case it ran. The faults were in the rules' text, and two
in behaviour that release 1.0 already had.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 26 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - medium
     - A one-beat query accepted at edge ``P + 1`` raises its request at ``P + 2``, which the reset
       clears only at ``P + 3``. A fabric edge in that cycle catches it, and QUERY_FRAME was set at
       10 of 25 fabric phases, where the rule said "never".
     - Rule corrected: events from beats at ``P + 1`` may be reported, from ``P + 2`` on never.
     - Run ``report_order``: events from ``P - 30`` to ``P + 2`` at all five fabric phases.
   * - C2
     - low
     - An event pending behind another when a one-cycle fabric reset acts was reported 25.0 ns after
       the reset's end, beyond the 24 ns that the rule gave (32.5 ns with late synchronizers).
     - Rule corrected: a pending event takes the pending bound, counted from the later of its beat
       and the reset's end.
     - Run ``fabric_report``.
   * - C3
     - low
     - With every synchronizer one cycle late, an event pending behind a report at edge ``P`` was
       raised at ``P + 1`` and still reported. "When the reset acts" had no cycle.
     - Rule corrected: an event still pending at ``P + 3`` is never reported, one raised at ``P + 1``
       or ``P + 2`` may be.
     - Run ``report_order``: events pending behind a report at a core reset.
   * - C4
     - high
     - A core reset held for one or two edges in mid-pass clears the collector only from ``P + 3``,
       while the partitions still send a score until ``P + 5``. The stray score counts as row 0 of
       the next pass, whose list then comes 4 cycles early with wrong entries. Release 1.0 did the
       same. Held for three edges or more, the list is right.
     - ``core_rst_n`` must be held low for at least four core cycles (interface, Resets).
     - Every core reset of the bench is at least four cycles long, with a self-check, and
       four-cycle resets in mid-pass at each score phase are followed by a checked pass.
   * - C5
     - medium
     - With the fabric reset released before the core reset acts, the core's unknown start state
       reaches the register file and ERROR stays unknown in a four-state run. In silicon a random
       request could set a false bit. Release 1.0 did the same.
     - At power-up ``ahb_hresetn`` must stay low until 4 fabric cycles after the core reset's
       ``P + 3`` (interface, Resets).
     - Bench starts in both allowed orders from a random state, with ERROR read as 0.

1.1 GHz grade
=============

The review had the grade's plan (core period 0.909 ns, the fabric at 400 MHz and scan shift at
100 MHz unchanged, the function cycle for cycle at the ports) and looked for what breaks or is
budgeted wrongly when the core period changes. It also ran the slice bench at that period.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 26 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - At a core period of 0.909 ns the bench's ``report_order`` run fails its own phase coverage.
       Its sweep around a core reset moves the event one core cycle an iteration, which reaches
       each fifth of the fabric cycle only at the 2:5 ratio of 1.0 ns. No fabric phase or drift
       tried passes.
     - The sweep places its events against the fabric edges at any core period, in a bench patch
       of its own applied after ECO 1's (``eco/grade_1100mhz_bench.patch``).
     - The whole bench at 1.0 and 0.909 ns at both levels with the sweep's phase table
       (``make grade-bench``, run grade-bench-1), and the one-sided acknowledge fault and ECO 1's
       own fault failing it at both periods (``make grade-faults``, run grade-faults-1); the test
       command runs both levels at 0.909 ns.
   * - G2
     - high
     - A locked setup uncertainty of 27.3 ps against constraints that compute 3% of 909 ps
       (27.27 ps) fails the constraints check by 0.03 ps.
     - The grade's limit is 27.27 ps, exactly 3% of the period, which the grade's constraints
       give (``0.03 * 909``).
     - Sign-off's constraints check (``sdc``) in both modes of both grade configurations, passed
       in the whole runs sign-off-g13-1.
   * - G3
     - medium
     - The project's bound on the top's core clock latency is half the period, 500 ps at 1.0 ns and
       454 ps at 0.909 ns. Release 1.2's tree has 473.8 ps at SS.
     - A goal of at most 454 ps for the grade, with the port clock check passing. Release 1.2's
       flow read 549.3 ps in sign-off at 0.909 ns. Both levels' trees are now SLVT buffers, which
       the top's threshold recovery leaves as built; a trunk along the spine and an LVT partition
       tree were tried first and not kept (run record of the grade's closure).
     - Sign-off's latency figure of the grade's top (417.9 ps in sign-off-g13-1) and the own
       port clock check in both modes (boundary within 11.7 ps against 17.3 ps).
   * - G4
     - medium
     - The partition's input hold budget, written as 1% of the period, becomes 9.09 ps while the
       constraints keep 10 ps, inside about 0.1 ps of sign-off's port budget tolerance.
     - The hold budget is stated in ns (0.010 ns), from the shortest clock-to-output and wire at
       FF: 35.9 ps at the grade's tree stage, less the 20 ps band of the port clock check.
     - Sign-off's port budget check (``sdc``) of the grade's partition and flat timing across
       the hierarchy, both passed on the grade's layouts (sign-off-g13-1, own flat timing check).

Review of the grade's timing record
-----------------------------------

The record of release 1.2's RTL and flow laid out at 0.909 ns (placement, clock tree stage and a
routed measurement) was read for budgets that do not add up and for timings that disagree.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 26 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G5
     - high
     - The partition's input budget raised from 60% to 75% of the period is input delay on the
       partition's side, so its input class would read about -44 ps. The top's measured share
       (651 ps) and what the partition's input path uses (about 244 ps) add to more than the period
       less uncertainty, while flat timing passes.
     - Measured at one pin, the two add to 861.6 ps. The reference register's late offset
       (17.8 ps) is counted in both measures; the BUFx4 driving cell makes the partition's first
       cell about 26 ps faster alone than in place; the 244 ps are a hold buffer driving the wire
       from the pin. The split is 72% ahead of the inputs and 50% after the outputs, hold 10 ps
       (integration notes, port budgets of the grade's partition).
     - The grade's partition signed off at that split (sign-off-g13-1) and flat timing across the
       hierarchy at SS and FF on the grade's layouts (own flat timing check).
   * - G6
     - medium
     - Routed at 0.909 ns the top alone reads +9.4 ps of hold at FF at ``u_west_port.beat_data[206]``
       while flat timing reads -1.9 ps, so the hold repair saw a different timing from the one
       that fails.
     - Flat timing picked its port budgets' reference from the mean over all 27,959 registers of
       the slice, 11.3 ps earlier at FF than the top's own mean, which the specification's budgets
       and sign-off count from. The top alone is right and the hold repair saw it. Flat timing now
       judges register-to-register paths and prints the top's port paths as not judged.
     - The own flat timing check and its test (a spoiled hold across the partitions' refill pins
       must fail), and the top's hold at FF in sign-off-g13-1.


Review of release 1.3
=====================

Release 1.3 was read for what a chip team would meet after taking its views and masks: constraints
that read a level more hopefully than it sits in place, crossings that break the scheme that
sign-off assumes, and what a late fix would cost. Release 1.4 answers all three rows.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 26 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G7
     - medium
     - The partition alone drives each input from the BUFx4 of its port budget, a 12.8 ps edge,
       while in place the top's last repeater gives 105 to 118 ps at SS. The partition's own
       timing, and so its views, read up to 21 to 26 ps more setup slack at an input than flat
       timing does.
     - The partition's data inputs are driven by a BUFx4 loaded to the slowest edge measured in
       place (181 ps at SS), with the 83 ps of that loaded repeater taken off their input delay
       (571 ps). The split of 72% and 50% was derived again from this timing and kept
       (integration notes, Release 1.4).
     - ``make input-model-check`` on release 1.4's base (one pin timed alone, with the view and
       flat; the partition alone no more hopeful than flat within 5 ps at the worst pins), its
       test on release 1.3's constraints (``make test-input-model-check``, which must fail), and
       the partition's sign-off at the new input model (sign-off-r14-1, release-6).
   * - G8
     - high
     - A core reset meets a count request before the fabric's capture. The snapshot's clock gate
       is enabled by the core reset, so the snapshot reloads every core cycle while the fabric
       may sample it, against the crossing scheme that sign-off takes for it (held while the
       request is high). Zero-delay simulation hides it.
     - The gate is closed during a core reset (ECO 2's RTL patch), the interface states the
       counts at every point of the handshake and asks for eight cycles of core reset, and ECO 2
       makes the change on spare cells in the top's metal layers.
     - The assertion ``count_snapshot_held`` in ``register_sync`` and the bench's ``count_reset``
       test (run record of ECO 2's bench), which fail on release 1.3's RTL
       (``make test-eco2-bench``, and a fault of ECO 2's configuration) and pass on the fix at
       909 and 1000 ps; ECO 2's sign-off (sign-off-r14-1, release-6).
   * - G9
     - medium
     - Neither level has spare cells, so any fix found after the base masks are made, G8
       included, needs new base masks for the whole slice.
     - Spare-cell groups at both levels, chosen from what this design's fixes have needed, and
       G8 fixed on them by a change of the metal and via layers alone.
     - The base configurations' sign-off with the spares placed, and ECO 2's ``[frozen]`` check
       with the base's layers, placement, pins, outline and clock tree kept, no cell added or
       moved and seven nets routed again (sign-off-r14-1, release-6).
