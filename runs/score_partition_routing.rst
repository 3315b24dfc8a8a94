===================================
score_partition, clock tree to GDS
===================================

The partition was taken from its placed database through the clock tree, global and detailed
routing, fillers and GDS, and its abstract views were written from the routed database with its
extracted wires. The partition RTL is that of commit c010154 (15,719 cells after synthesis). Each
run below was built from the floorplan on with the committed Makefile, and its layout judged by
``signoff run signoff/score_partition.toml --only slack,electrical,clocks,placement,routing``.

Flow
====

=================  ==================================================================  ========
Stage              What it does                                                        Time
=================  ==================================================================  ========
``7_cts``          buffers on the ports, clock tree, port budgets read again on the    13.5 s
                   tree, slew and load repair, setup repair at SS, hold repair at SS
                   and FF, legalization
``8_groute``       global routes on M2 to M6, the same repairs on the routes,          5.3 s
                   incremental routes for the new cells, antenna check
``9_route``        fillers and decap cells, detailed routes, database, DEF and         4.3 s
                   netlist, then extraction, SPEF and timing
``10_final``       GDS: the routed DEF with the platform's cell layouts merged in by   13.4 s
                   KLayout; the key macro stays an empty cell
views              LEF and SS, TT and FF Liberty, one corner a session, on the SPEF    6.5 s
=================  ==================================================================  ========

The stages before them (synthesis to ``6_place``) take 14 s, so the whole partition goes from RTL
to GDS and views in under a minute on 8 threads. A sign-off run of the five groups takes about 4
minutes.

From the clock tree on, every stage opens two corners in one session: SS for setup and hold, FF
for hold, with the macro's one typical view in both. After the tree, ``::clock_tree_built`` is set
and the SDC read again, so that the port budgets count from the register nearest the mean clock
arrival. That register is picked when the SDC is read, so each stage reads the SDC again once its
wires (estimated or extracted) are loaded, and then the wires once more for the output loads.

The macros' clock pins sit behind their clock gates in ``key_ram``, and the tree takes those gates
as branches of the register tree. At SS the macros are clocked between 160 and 203 ps (early and
late), around the registers' mean of 183 ps, and at FF between 90 and 118 ps around 100 ps. In
route-3 the tree had 131 buffers and a latency of 182 ps at SS, with 16.7 ps of skew and 31 ps of
slew at the clock pins by sign-off's count.

Runs
====

route-1: first route
--------------------

The first route met timing and routed clean, but sign-off's electrical check failed::

    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 4 pins over; worst rebuffer110/A 0.3219 ns (at most 0.32)
            fail port_buffers: 2 ports meet logic with no buffer or pad between: query_start, refill_valid

The four pins are inverters of the ``scan_en`` tree, all on one net driven by a BUFx2 with 20
loads. ``scan_en`` is held by case analysis in both modes, and the flow then estimated no wire on
that net and gave its pins a nominal slew (107 ps), while sign-off times the net without the case
and read 322 ps. Two inputs drove logic straight from the pin; the others happened to meet a hold
buffer or a repeater first. Hold at sign-off was +3.6 ps on ``refill_beat[1]`` to ``beat[1]``, a
port path, where the flow had read +6.1 ps at FF.

The first try of this run also showed a trap of the port budgets: read before any wires were
loaded, the SDC picked a reference register 40 ps off the mean, and the extracted timing read
-28.0 ps of hold on the refill inputs. Read again on the wires it read -1.0 ps, as sign-off does.

route-2: port buffers and margins
---------------------------------

Every port now gets a buffer before the tree (405 inputs and 19 outputs), repairs of slew and load
keep 15% in hand, and ``8_groute`` repairs ``scan_en`` with ``-case_ports`` too. The hold margin
went from 10 to 15 ps, to cover both the step from global-route estimates to extraction (4 ps
in the flow's own reading of route-1, 7 ps in sign-off's) and the 4 to 6 ps that flat timing at
the top may add. The port check
passed, but the slew items still failed, now at 0.3249 ns: the margin acts only where the flow
sees a slew, and under the case analysis it saw none.

route-3: scan_en repaired with the port free
--------------------------------------------

Before each slew and load repair the case analysis on ``scan_en`` is lifted and the wires are
estimated again, and after it the SDC is read again. The repair then saw the net and split it.
All five groups pass::

    PASS  placement    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       10 of 10 items passed
    figures: ... setup_slack_ns=0.056997 hold_slack_ns=0.011461

A later run of ``--only macros,grid,antenna,drc,lvs`` on the same GDS passed all four of them
(antenna is not applicable, as the kit has no antenna rules). The DRC deck ran on 36 of the die's
165 windows, and its 11,681 markers lie in the 12 rules that stock blocks break too.

route-4: dead scan output buffers, setup margin
-----------------------------------------------

Sign-off's structure check, run once on route-3, failed::

    FAIL  structure    5 of 6 items passed
            fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1]

Scan stitching disconnects each scan output port from the tie that the RTL gave it, but removed
only a tie that sat on the port's own net. Here synthesis had put a buffer between the tie and the
port, so the buffer and its net, still named ``scan_out[0]``, stayed. Written out as a netlist,
that net and the port are one name with two drivers. Stitching now removes the unread net with
the buffers and tie behind it, and the check passes.

That change alone moved the routed setup slack from +54.8 to +23.6 ps. The path from
``u_score_unit.term0[16]`` to ``u_score_unit.magnitude[61]`` (the exact two-term sum) was launched
at 199.7 ps and captured at 162.0 ps, and no repair touched it since it met with the margin at 0.
The closing stages now repair setup with 20 ps (2% of the period) in hand, and the route reads
+40.6 ps, for 1 um2 more cells.

On route-4 the five groups pass again (setup +45.4 ps, hold +6.3 ps), the structure check passes,
and ``--only macros,grid,antenna,drc,lvs`` passes as on route-3 (11,720 markers in the stock
rules, not judged).

route-5: delay cells for hold (not adopted)
-------------------------------------------

With the platform's small hold delay cells (``HB*``) freed for hold repair alone, the hold
buffers fell from 1,540 to 707 (1,035 ``HB`` cells among the remaining repair cells), the placed
cells from 18,767 to 17,974 and the cell area by 78 um2, with setup at +39.4 ps on the route. Hold
at FF fell from +6.8 to +4.9 ps on the same kind of port path. The buffers are cheap here (about
0.1 mW for the ones on the query inputs), so the flow keeps the platform's bar on all small cells.

The port paths lose more hold than the rest between global route and extraction because their
input delay counts from the early clock arrival of the reference register, with no common path
credited against the capture register. The reference for ``refill_address[7]`` moved from a
register at 100.8 ps (global-route estimate, FF) to one at 91.2 ps (extraction), since the
estimate priced the clock tree about 10 ps later than the extracted wires.

Results
=======

=========  ==============  ==============  ===============  ===============  ===========
Run        Setup at SS     Hold (worst)    Flow setup, SS   Flow hold, FF    Electrical
=========  ==============  ==============  ===============  ===============  ===========
route-1    +45.1 ps        +3.6 ps (FF)    +36.0 ps         +6.1 ps          fail
route-2    +47.2 ps        +7.7 ps         +39.7 ps         +9.1 ps          fail
route-3    +57.0 ps        +11.5 ps (FF)   +54.8 ps         +10.9 ps         pass
route-4    +45.4 ps        +6.3 ps (FF)    +40.6 ps         +6.8 ps          pass
=========  ==============  ==============  ===============  ===============  ===========

The first two columns are sign-off's, the next two the flow's own reading of the extracted SPEF.
TNS is 0 everywhere. Global placement ended at an overflow of 0.100 in every run, and global
routing with none.

Route-4 is the layout that the committed flow builds. Its hold is +13.5 ps at SS, +10.0 ps at TT
and +6.3 ps at FF, the last on the input ``refill_address[4]`` to ``address[4]``. A port path like
this one counts from the register nearest the mean clock arrival, which changes between the flow's
estimates and the extraction: it lost 8 ps from global route to sign-off where the other paths
lost about 4. The shift mode has +3.44 ns of setup. The worst setup path runs from
``u_score_unit.term0[0]`` to ``u_score_unit.magnitude[73]``. In route-3 the macros' inputs kept at
least 14.9 ps beyond their 50 ps hold at FF, and their read paths had 657 ps to spare at SS.

Global routing used 13.7% of the tracks on M2 to M6 with no overflow (the tightest gcell at 87%),
and detailed routing ended with no violation after seven iterations. The route has 150,809 um of
wire and 172,021 vias, none above M6. Of the layout's 18,767 placed cells (fillers and taps aside,
2,749.0 um2), 1,540 are hold buffers and 424 port buffers. By threshold 81.4% are RVT, 13.4% LVT
and 5.2% SLVT. With the macros and taps the cells fill 57.6% of the 106.1 x 138.0 um core. The
clock tree's latency is 183 ps at SS, with 18.5 ps of skew and 31 ps of slew at the clock pins.

Not done or not judged
======================

* The hold buffers are many. In route-3, 862 sat in front of plain D inputs (the input registers
  behind the port buffers among them), 260 on scan paths, 361 before logic and 42 before macro
  pins. No attempt was made to trade the hold margin, the tree's skew or the platform's bar on
  the small delay cells against them.
* Hold is not repaired after detailed routing, so the step from global-route estimates to the
  extraction comes off the 15 ps margin, and the worst port path keeps 6.3 ps.
* Only the groups named above and the layout decks were run; the rest of sign-off (function,
  logic, power, drop, SDC and exception checks) was not run here.
* Timing into and out of the macros rests on their typical view with a 10% derate.
