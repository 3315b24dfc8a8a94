================================
score_partition, first placement
================================

The partition was taken from its first netlist to a placed, scan-stitched and repaired DEF with
``make place-score_partition``, and timed at SS (0.63 V, 100 C) with ideal clocks, 5% derates, 30 ps
of setup uncertainty, scan flops, clock gates and the functional mode's case analysis. The whole
flow takes about 13 s on 8 threads.

Floorplan
=========

The netlist's 2,262.8 um2 of standard cells and 5,617.9 um2 of macros at 54% give a core of
106.0 x 138.0 um (die 108.2 x 140.1 um with a margin of four rows). The channels between the pin
edges of each macro pair come out at 19.6 um. After repair the cells, taps and macros fill 56.1% of
the core. ``make check-floorplan`` passes every item; the chains hold 1,307 flops each.

Runs
====

In the first run (place-1) global placement ran at a target density of 0.55 alone. The placed
design met the clock with 32.6 ps to spare, but the picture showed the west channel packed from
the north macro row down to the south edge, and the inner strip's west end nearly empty: the
placer had pulled multipliers into the channel next to the key register slices. That is what the
design review's R4 finding warned of, and it leaves no room for the macros' hold buffers.

For place-2 the floorplan adds a partial placement blockage of 25% over each channel, which
steers global placement only and is removed before legalization. The channels now hold the key
register slices at low density, and the inner strip is full from the west edge to about 95 um.
Slack improved:

===========  =============  ============  =============  ======================
Run          Setup WNS      Setup TNS     Hold WNS       Global overflow
===========  =============  ============  =============  ======================
place-1      +32.6 ps       0             not read       not read
place-2      +40.7 ps       0             -6.7 ps        0.099
===========  =============  ============  =============  ======================

place-1 ran on a slightly older netlist (15,708 cells against 15,639), so the two are close but not
the same design. Hold is shown with ideal clocks only, and is repaired after the clock tree.

place-3 is the same flow on the RTL of commit f588b02, from a clean checkout (15,731 cells). The
die is 108.2 x 140.1 um, the channels 19.6 um, and after repair the core is 56.1% full. The
chains hold 1,326 flops each, and every item of the floorplan check passes::

    6_place: worst setup slack 47.6 ps, TNS 0.0 ps, worst hold slack -6.7 ps

The worst endpoints are now the score unit's ``magnitude`` register (47.6 ps) and the
``dot_value`` head sum (56.4 ps). Of 16,550 placed standard cells, 80.6% are RVT, 15.0% LVT and
4.4% SLVT.

Paths
=====

The five worst endpoints of place-2 end in three places, all met::

    u_dot_product.dot_value[42]$_DFF_P_/D       947.11  906.45   40.66 (MET)
    u_dot_product.dot_value[41]$_DFF_P_/D       930.61  888.23   42.38 (MET)
    u_score_unit.magnitude[109]$_DFF_P_/D       927.36  879.22   48.14 (MET)
    u_score_unit.magnitude[102]$_DFF_P_/D       929.06  874.08   54.98 (MET)
    u_dot_product.stage_a_rows[4][35]$_DFF_P_/D 909.86  851.22   58.64 (MET)

* ``dot_product``, head sum: the 43-bit carry-propagate add of ``running_sum`` and
  ``running_carry`` into ``dot_value`` takes 33 cells in one cycle.
* ``score_unit``, exact two-term sum: the window-wide end-around add (``term0 + term1`` and
  ``+1``, then a select) into ``magnitude`` takes 36 cells.
* ``dot_product``, first tree stage: the alignment shift of each product and four 3:2 levels into
  ``stage_a_rows``.

Synthesis named a fourth, ``u_score_unit.sum_frame`` to ``u_score_unit.shift`` (the normalization
search), as its latest path; it is not among the worst after placement.

Threshold mix
=============

Of 16,605 placed standard cells (taps aside), 73.8% are RVT, 21.5% LVT and 4.8% SLVT, under the
specification's 28% for SLVT.

Ports
=====

Every port path has at least 230 ps to spare. The score output registers sit in the inner strip,
about 97 um from their pins on the outer edge, and the refill input registers about 87 um from
theirs, so those wires cross the channels inside the partition. They fit the port budgets
(230 ps and 304 ps to spare) but cost wire through the channels; routing will show whether that
matters.

Not checked
===========

No clock tree, routing, extraction, fast corner or shift mode was run. The slack rests on ideal
clocks and placement estimates of the wires. The macro's timing is its typical view with a 10%
derate, so every path into or out of a macro is an estimate.
