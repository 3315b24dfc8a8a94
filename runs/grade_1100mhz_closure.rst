==========================================
Closure of the 1.1 GHz grade (release 1.3)
==========================================

We laid out release 1.2's RTL at a core period of 0.909 ns with the grade's committed constraints,
ran sign-off on it first, and then fixed what sign-off and the timing record showed: the
partition's outline, its port budgets, the core clock's latency at the top, the port clock check
and flat timing at the top's ports. Every run was made on 8 threads in its own build folder, the
experiments on copies of the main build's placed top.

Runs
====

=================  ==================================================================================
Run                What was built or measured
=================  ==================================================================================
grade-close-1      ``make GRADE=1100mhz THREADS=8 gds-selenge_idx`` at commit fb50ab1: release 1.2's
                   flow at 909 ps on the committed constraints (6.3 minutes); its files equal those
                   of grade-route-1
grade-signoff-1    the partition's whole sign-off run on grade-close-1 (stopped in the faults check
                   once the next layout began), and the top's timing, goals, power and IR checks on
                   the same layout
grade-tree-1       the top's clock tree stage alone, on grade-close-1's placed top, for each attempt
                   below (``flow/selenge_idx/clock_tree.tcl`` with the attempt's settings), and the
                   partition's tree stage with LVT and with SLVT buffers
grade-close-2      commit eab9157: the partition's outline fixed, its budgets at 72% and 50%, both
                   trees of SLVT buffers, the top's trunk along the spine
grade-close-3      commit 7c6bc7e: the trunk taken out; the top routed again on grade-close-2's
                   partition
grade-skew-1       grade-close-3's top with the tree's skew limit at 10 and 25 ps, with
                   ``-apply_ndr full``, and the router's ``repair_clock_tree`` on its routed database
grade-close-4      commit 92a5b39: the top's threshold recovery leaves the clock tree's cells as built;
                   the layouts of the release
sign-off-g13-1     whole sign-off runs of both grade configurations on grade-close-4 with
                   ``--record``, and every own check
=================  ==================================================================================

Sign-off of the grade
=====================

The whole runs on grade-close-4 (sign-off-g13-1)::

    SIGNOFF PASS score_partition_1100mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS selenge_idx_1100mhz: 30 passed; not applicable: frozen, antenna, rebuilt, record

and on the same layouts every own check passes: the scan shift through all 22 chains, the routed
top's pins and chains, the four-state reset simulation, flat timing in both modes at SS and FF,
the targets, the port clock check in both modes, the withdrawn-macro check and both levels' views
read back at SS, TT, FF and in the shift mode.

Sign-off's view first
=====================

On release 1.2's flow at 909 ps (grade-signoff-1) the partition passed every check it reached but
one, the goals check::

    FAIL  goals        1 of 2 items passed
            fail die_area_um2: 15209 (at most 15172)

The floorplan script sizes the partition's die from its netlist, and at 0.909 ns synthesis gives a
slightly larger one, so the die grew past the outline fixed at RTL freeze, and with it the top's
(505.46 x 318.87 um against 505.24 x 318.33 um). The top's timing checks all passed on that layout
(setup +18.2 ps at SS, hold +9.2 ps at FF, its clocks check 16 of 16), with a core clock latency of
549.3 ps on sign-off's measure against the project's bound of 454 ps. Its power, IR and goals
checks could not run, since the partition's whole run had not written its report yet. So the
classes that sign-off showed were the outline and, among the own goals, the top's latency; the
port budgets (G5) and flat hold (G6) came from the timing record.

The partition now keeps release 1.2's core of 106.110 x 137.970 um (``PARTITION_CORE``), which
puts its starting utilization at 54.07% against the specification's 54% within 0.2 points.

Latency of the top's core clock (G3)
====================================

The latency is the mean over the top's registers of the midpoint of early and late arrival at SS,
as sign-off measures it. At the tree stage it is read from ``make clock-breakdown-selenge_idx``
(mean late and mean early arrival of the top's 6,647 registers).

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Attempt
     - Tree stage
     - Routed
     - Result
   * - Release 1.2's flow (grade-close-1)
     - 555.9 ps
     - 549.3 ps (sign-off)
     - the starting point
   * - ``-may_skew 0 -useful_skew 0``
     - 555.9 ps
     -
     - the same tree
   * - Trunk along the spine from the pin, fed at its middle, RVT taps
     - 519.8 ps
     -
     - the taps 44.5 ps earlier; column 0, reached through the middle, sets the saving
   * - The same with LVT taps
     - 517.8 ps
     -
     - the tree builder's own tree came 33 ps later with LVT taps
   * - Trunk straight east from the pin, BUFx16f every 70 um
     - 531.5 ps
     -
     - the far column tap sets the saving, 25.8 ps
   * - Partition tree of LVT buffers
     - partition 182 to 191 ps
     -
     - against 219 to 229 ps in RVT
   * - Partition tree of SLVT buffers
     - partition 152 to 166 ps
     -
     - kept
   * - Both trees SLVT, with the trunk (grade-close-2)
     - 424.0 ps
     -
     - the trunk gains nothing on these trees
   * - Both trees SLVT, no trunk (grade-close-3)
     - 419.0 ps
     - 455.6 ps
     - the port clock check fails (below)
   * - As grade-close-3, skew limit 25 ps
     -
     - 420.8 ps
     - port registers spread 63.1 ps
   * - As grade-close-3, threshold recovery keeps the tree (grade-close-4)
     - 419.0 ps
     - 417.9 ps, 417.9 ps (sign-off)
     - kept; the port clock check passes

The routed figures but sign-off's are the level's mean of the own port clock check.

The H-tree that the tree builder draws from the west pin to the six taps on the spine goes to the
middle of the die and back, and a trunk along the spine gains up to 45 ps on RVT and LVT trees.
With SLVT buffers the tree builder reaches the far column tap as soon as the trunk does (258 ps
against 257 ps), so the trunk was taken out again (commit 7c6bc7e). The partition's view latency
is what the top's registers are balanced to, and SLVT buffers took it from 204 to 137 ps at SS.

Routed, grade-close-3 read 455.6 ps and its port registers spread over 42.2 ps, where the tree
stage had put them within 15 ps. Neither a skew limit of 10 ps (the tree builder stops at 15.1 ps),
``-apply_ndr full`` (the same tree) nor the router's ``repair_clock_tree`` on the routed database
(its round was undone at 48.0 ps of skew against 47.5 ps) moved it, and a limit of 25 ps traded
the latency for a spread of 63.1 ps. The cause was the top's threshold recovery after routing: it
took every SLVT cell with setup slack to spare, and a clock buffer's output carries the slack of the
paths behind it, so it swapped 440 of the 508 tree buffers and 94 clock gates to LVT::

    9_route:    508 tree buffers SLVT
    9_recover:  440 LVT, 68 SLVT

With ``RECOVERY_KEEP_CLOCK`` the recovery leaves cells that drive a clock alone (commit 92a5b39),
and the routed tree keeps what the tree stage built. Release 1.2's tree had no SLVT buffer, and its
recovery, which also swapped 98 clock gates, is unchanged.

Port clock check
================

The check's skews scale with the period (``PORT_PERIOD_SCALE``): 27.3 ps of boundary skew, of which
17.3 ps between a top register and its partition's pin plus latency, and 36.4 ps for the other port
registers.

==============  =============  =============  =============  ===================
Run             Query, reset   Refill         Scores         Core port spread
==============  =============  =============  =============  ===================
grade-close-3   +22.0 ps       -21.0 ps       -21.2 ps       42.2 ps
skew limit 25   -33.5 ps       -33.6 ps       +30.6 ps       63.1 ps
grade-close-4   +11.7 ps       +11.3 ps       -10.0 ps       21.4 ps
==============  =============  =============  =============  ===================

Both modes pass on grade-close-4; in the shift mode the scan ports spread over 8.2 ps.

Port budgets of the partition (G5)
==================================

Measured on the routed layouts of grade-route-1 at SS (partition 7's ``refill_data[56]``), three
ways:

==========================================  ==============  ===============  ==================
Term                                        Flat            Top with view    Partition alone
==========================================  ==============  ===============  ==================
Top's share, launch to the first cell        666.94 ps       666.94 ps        input delay
inside, from the partition's mean                                             545.4 ps + 17.75
Driving cell at the pin, slew               last repeater,  last repeater,   BUFx4, 12.8 ps
                                            118 ps          118 ps
First cell inside (HB1xp67)                 101.10 ps       in the view      74.78 ps
Partition's use from its mean               202.53 ps       202.5 ps         194.64 ps
Slack                                       +39.57 ps       +40.34 ps        +168.96 ps
==========================================  ==============  ===============  ==================

The top with the partition's view agrees with flat timing to 0.8 ps. The reference register that
``at_mean_arrival`` picks is taken at its late arrival for an input, 17.75 ps after the partition's
mean, so that offset is counted by both measures; the BUFx4 of the partition's SDC gives the pin a
sharp edge, which makes the partition alone about 26 ps more hopeful on an input than in place. The
record's "about 244 ps" for a one-cell path was the tree stage's ``query_chunk[127]``: an HB1xp67
that hold repair put on the input drives the whole wire to its register at 243 ps of slew (126 ps,
and 69 ps of setup). Hold needs it because the 10 ps budget counts from the reference's early
arrival while capture is checked at the register's late arrival plus 8 ps. The split is now 72%
ahead of the inputs and 50% after the outputs (integration notes, port budgets of the grade's
partition), and hold stays at 10 ps. The grade's partition passes sign-off at it (sign-off-g13-1,
setup +43.0 ps at SS), and flat timing on grade-close-4 passes by +20.8 ps into the partitions.

Flat hold at FF (G6)
====================

On grade-route-1 the data path to ``u_west_port.beat_data[206]`` (66.2 ps) and its capture clock
(364.70 ps late) are the same flat and alone. What differs is the reference of the west input
delay: the top alone takes the mean over its 6,647 registers (344.21 ps), flat timing over 27,959
(332.81 ps, 21,312 of them inside the partitions), and the reference pins' early arrivals differ by
11.3 ps, the whole gap between +9.4 ps and -1.9 ps. The specification's west budget counts from the
top's own mean, which is what sign-off times, so the hold repair saw the right timing. Flat timing
now judges the register-to-register paths only and prints the top's port paths as not judged
(commit 6453a26); it also named the wrong endpoint for its worst slack before, the first path group's.

Threshold recovery of the partition
===================================

The partition gets no threshold recovery. Its SLVT logic cells (1,130 of 17,453, 6.5%) leak
0.014 mW at TT in sign-off's power run, 135 of them the tree's buffers, so swapping all of them
would save under 0.11 mW of the slice's 415.6 mW, and the recovery as it stands would swap
the SLVT tree back to LVT, as it did at the top.

Before and after
================

Sign-off's figures (whole runs) and the own checks, on the first layout at 909 ps
(grade-signoff-1) and on the layouts of the release (sign-off-g13-1):

=======================================  =====================  =====================
Figure                                   grade-close-1          grade-close-4
=======================================  =====================  =====================
Partition die                            15,209 um2 (fails)     15,171.9 um2
Partition setup / hold                   +60.4 / +7.3 ps        +43.0 / +7.4 ps
Top setup / hold                         +18.2 / +9.2 ps        +21.4 / +12.0 ps
Top ``core_clk`` latency at SS           549.3 ps               417.9 ps
Partition latency at SS                  not measured           139.2 ps
Port clock check, boundary               passed at 20 ps        +11.7, +11.3, -10.0 ps
                                                                against 17.3 ps
Flat timing, setup SS / hold FF          +20.8 / -1.9 ps        +20.8 / +8.3 ps, ports
                                                                not judged
Slice power, TT                          not run                415.6 mW
SLVT share, partition / top              8.2% / 0.9%            6.5% / 5.2%
=======================================  =====================  =====================

The partition's setup and hold on grade-close-1 are the flow's (its sign-off run stopped before
writing its report); the rest of that column is sign-off's and the own checks' of grade-route-1,
whose files are the same.

Not run or left open
====================

* The record check compared nothing in sign-off-g13-1, which wrote the grade's rows of
  ``runs/signoff.csv``; the release run compares against them.
* The partition's whole run on grade-close-1 was stopped in its faults check, and the top's was
  not run whole on grade-close-1, grade-close-2 or grade-close-3; grade-close-2's and
  grade-close-3's tops were judged by the flow's timing and the own checks only.
* The trunk was judged at the tree stage only, and the skew limits of 10 and 25 ps, the rule
  ``-apply_ndr full`` and ``repair_clock_tree`` on grade-close-3's layout only.
* Clocking the west port's registers ahead of the level's mean was not tried: on grade-close-4 no
  west input is among the top's 20 worst setup endpoints at SS (the merger's are, from +21.0 ps),
  and the top's worst hold at FF is +12.1 ps.
* No RTL was changed, since sign-off showed no class failing that the RTL sets, so no sequential
  equivalence check against release 1.2's RTL was written.
* The partition alone reads its inputs up to about 21 ps more hopefully than flat timing, through
  the driving cell of its SDC (integration notes); flat timing is the check.
