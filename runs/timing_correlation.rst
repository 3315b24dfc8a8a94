=====================================
Flow timing against sign-off's timing
=====================================

The flow and sign-off disagreed on the routed top. On top-route-5 the flow read the worst setup
path at +31.8 ps and sign-off at +3.3 ps, and on the layout of commit 9f42a06, rebuilt on this
machine, the flow read +49.0 ps after threshold recovery where sign-off read +23.1 ps. Every repair
and the threshold recovery aimed at the flow's numbers, so we took one path apart and made the
flow's last timing read what sign-off reads.

One path, stage by stage
========================

The path is sign-off's worst: ``u_refill_router.g_bus[0].data_n[94]`` to
``u_partition_6/refill_data[94]``, a south refill bit that runs from the west region to column 3.
Both timings used the same netlist, the same SS libraries and partition view, the same SDC with its
5% derates and the same one corner. Only the parasitics differed: the flow's from the router's own
extraction, sign-off's from its own (``signoff run --only slack``, run top-timing-1).

===========================================  =================  =================  =================
Stage (SS)                                   Flow               Sign-off           Difference
===========================================  =================  =================  =================
Launch clock, west pin to ``CLK``            601.8 ps           635.9 ps           +34.1 ps
Data, ``CLK`` to the partition pin           687.6 ps           709.1 ps           +21.5 ps
``rebuffer2582``, load and delay             10.46 fF, 40.1 ps  11.47 fF, 40.8 ps  +1.01 fF, +0.7 ps
``rebuffer2576``, load and delay             11.62 fF, 43.8 ps  13.44 fF, 44.9 ps  +1.82 fF, +1.1 ps
Last wire, ``rebuffer2581`` to the pin       9.3 ps             12.6 ps            +3.3 ps
Capture clock to ``u_partition_6/core_clk``  365.2 ps           392.7 ps           +27.5 ps
Clock reconvergence pessimism                19.7 ps            21.2 ps            +1.5 ps
Setup slack                                  +51.1 ps           +23.1 ps           -28.0 ps
===========================================  =================  =================  =================

Cell delays grew with their loads, and the clock paths grew as much as the data, so the gap looked
uniform. Input slews, derates and the libraries' arcs were the same wherever the loads were.

Cause
=====

The parasitics. Timed by the flow's own timer on sign-off's SPEF, the same path read +22.8 ps and
the whole top +22.8 ps, against sign-off's +23.1 ps. The two extractions of the routed top, net by
net::

    all nets                 flow 121.0 pF   sign-off 114.2 pF
    capacitance ratio        median 0.90, 10th percentile 0.80, 90th percentile 0.98 (sign-off / flow)
    resistance ratio         median 1.016
    net2582 (refill path)    flow 9.85 fF (6.94 fF coupling)   sign-off 10.86 fF (8.10 fF coupling)

The router's extraction has an engine of its own. It gives short nets on the low layers more
capacitance and long nets on M4 to M7 less than sign-off, and its options for coupling reach,
context depth, merging resistance and coupling threshold, set as sign-off's extractor has them,
changed not one value (tools/README.rst). The long nets are the top's refill, broadcast and clock
trunks, which is where the top's worst paths run.

Fix
===

* Every routed DEF is now extracted by ``flow/extract.tcl`` with the extractor that sign-off runs,
  on the platform's rules and with the platform's cut resistances. Its SPEF of the top equals
  sign-off's net by net (ratio 1.000 on all 41,133 nets).
* The last timing of each level (``9_timing_ss``, ``9_timing_ff``) and the threshold recovery run
  one corner a session, read the SPEF before the constraints, and write the 20 worst setup and hold
  endpoints of their corner. With two corners loaded, the port budgets counted from the register
  nearest the mean at both corners, and an input path into ``u_partition_7/scan_in[1]`` read 3.3 ps
  better than in sign-off's one-corner session.
* The threshold recovery guard went from 30 ps to 1 ps. The flow now reads at most 0.23 ps more
  slack than sign-off at any of the 80 endpoints below.

Agreement afterwards
====================

``scripts/timing_agreement.py`` sets the flow's 20 worst setup and hold endpoints at SS and at FF
beside sign-off's slack at the same endpoints. The layouts are those of commit b5f7f1d (top-timing-2
and route-timing-1), judged by ``signoff run --only slack``.

===============  ========  ========  ========  ====================  =====================
Level            Check     Flow      Sign-off  Flow more optimistic  Flow more pessimistic
===============  ========  ========  ========  ====================  =====================
score_partition  setup SS  +45.1 ps  +45.4 ps  0.11 ps at most       10.3 ps at most
                 hold SS   +13.6 ps  +13.5 ps
                 hold FF   +6.3 ps   +6.3 ps
selenge_idx      setup SS  +12.0 ps  +18.9 ps  0.23 ps at most       62.5 ps at most
                 hold SS   +20.8 ps  +20.8 ps
                 hold FF   +11.0 ps  +11.0 ps
===============  ========  ========  ========  ====================  =====================

Of the 160 endpoints, 152 agree within 0.8 ps. The other eight read worse in the flow:

* ``scan_out[14]`` and ``scan_out[11]``, 62.5 ps: for an output delay with ``-reference_pin``, the
  flow's timer takes the required time from another clock path than sign-off's timer, 62 ps earlier
  (the reference register and the mean clock arrival are the same in both). This is why the flow's
  worst setup of the top is +12.0 ps where sign-off's is +18.9 ps.
* ``u_ahb_regs.error[4]``, 13.9 ps of hold at SS and 7.5 ps at FF, behind an AHB input.
* Five partition endpoints in ``u_score_unit.magnitude`` and one key macro address, 4 to 10 ps:
  the flow's timer reads the A1 arc of ``OA332x2_ASAP7_75t_SL`` 8.9 ps slower than sign-off.

None of them makes the flow optimistic, so the guard stays at 1 ps.

Before and after
================

==============  ======================  ==================  =================
Run             Flow, worst setup SS    Sign-off, setup SS  Sign-off, hold FF
==============  ======================  ==================  =================
top-timing-1    +49.0 ps (two corners)  +23.1 ps            +9.7 ps
top-timing-2    +12.0 ps (SS alone)     +18.9 ps            +11.0 ps
route-timing-1  +45.1 ps (SS alone)     +45.4 ps            +6.3 ps
==============  ======================  ==================  =================

With the guard at 1 ps, the recovery swapped 8,776 SLVT cells to LVT, and the top keeps 3.2% SLVT
logic cells instead of 5.0%.

Not checked
===========

The comparison covers the functional mode only, and the 20 worst endpoints of each check; the
shift mode and the rest of the endpoints were not compared. The flow's repairs before routing still
time on estimated wires, which this change does not touch.
