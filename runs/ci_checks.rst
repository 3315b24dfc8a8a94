=====================================
CI checks of the partition, first run
=====================================

CI takes ``score_partition`` through global placement and scan stitching at every landing and holds
the stitched layout to four checks, proves its netlist equal to the RTL and runs the early sign-off
of both levels. The times below are from a fresh clone at commit 60a77d8 (partition RTL of 15,719
cells), each target from an empty build folder, on 8 threads (run ci-1).

==========================  ==========  =====================================================
Target                      Time        What it builds or runs
==========================  ==========  =====================================================
``make ci-flow``            20.5 s      platform copy, synthesis with stages, floorplan, scan
                                        swap, global placement, stitching, four checks
``make ci-equivalence``     19.1 s      the same flow, then the equivalence proof (about 4 s)
``make ci-early``           74.5 s      the flow to detailed placement, the partition's views,
                                        the top's synthesis, both early runs
``make test-flow-gates``    52.4 s      the flow, then 21 cases of spoiled and clean inputs
==========================  ==========  =====================================================

``make ci`` runs the first three in one build folder. The early run of the partition takes about
40 s and that of the top about 40 s once its configuration can be read.

Checks
======

Each check runs on the stage ``5_stitch``, prints PASS or FAIL for each item, and stops make with
``CHECK FAILED`` and the name of its log.

=========================  ========================================================================
Check                      Items
=========================  ========================================================================
Constraints, func, shift   The SDC reads without an error or warning, and every pattern of
                           ``get_ports``, ``get_pins``, ``get_cells``, ``get_nets`` and
                           ``get_clocks`` matches an object, with ``-quiet`` too. ``check_setup
                           -verbose`` finds nothing, and ``report_checks -unconstrained`` shows no
                           unconstrained path.
Floorplan                  The floorplan check of the placed partition, with three new macro items:
                           every macro inside the core, no two overlapping, and every macro signal
                           pin centred on a track of its layer. Orientation (macro g MY, g+4 R0),
                           pins, chains and the outline are judged as before.
Supply                     Every power pin on VDD and every ground pin on VSS, and
                           ``check_power_grid`` on both nets after the cells are legalized in the
                           check's own session.
Equivalence                The stitched netlist against the RTL of the design file, with
                           ``scan_en`` held 0 and the scan outputs taken off both sides.
=========================  ========================================================================

Not judged here: the keep-out around the macros, since global placement leaves cells in the halo
that legalization moves out (``make check-floorplan`` judges it after detailed placement), and the
grid with the cells where global placement left them, which is off the rows.

Spoiled inputs
==============

``make test-flow-gates`` runs each check through its make target on the clean stage (5 cases, all
pass) and on 16 spoiled copies, each of which must fail with its item and ``CHECK FAILED``:

* SDC without the score output delays, in each mode; scan output delays in the functional mode
  only, which passes there and fails in the shift mode.
* A misspelled port in a list, and a pin, a cell (``-quiet``), a net and a clock that do not exist.
* DEF with macro 4 turned to MY, slid onto macro 0, macro 0 moved into the die margin, and macro 0
  raised 12 nm off the M4 tracks.
* Database with a flop's VDD pin on no net, a flop's VSS pin on VDD, and one VDD rail without vias.
* Netlist with one AND2 turned into an OR2, which the equivalence check finds different.

All 21 cases passed in run ci-1.

Equivalence
===========

The proof passes: EQUIVALENT (exit 0), with registers free as the synthesis tool's job for the
check gives them, 8 macros compared at their pins and the 2,048 taps dropped. Details are in the
tools notes.

Early sign-off
==============

The partition's run fails its ``sdc`` check in both modes (input and output delays, drivers and
loads): its configuration gives no port budgets, which the limits file leaves to it. The SDC
already writes the budgets of the integration notes (60% outside, 40% for the scan ports, BUFx4
drivers, 8 fF loads). The top's run stops in ``sdc``, ``constrained`` and ``exceptions`` because its
configuration names no views for the hardened partition, so the partition has no LEF master. With
both entries added in a scratch copy of the configurations, both levels came out PARTIAL with
nothing failed.
