=========================
selenge_idx, hold buffers
=========================

The routed top held thousands of hold buffers, about a sixth of its placed cells. We counted them by
the class of the endpoints that they serve, fixed the largest class at its cause, and counted
again. ``make hold-classes-selenge_idx`` (``scripts/hold_classes.tcl``) reads the recovered top's
database, follows each buffer named by hold repair forward, through buffers and logic, to the
register, partition or port inputs behind it, and sorts those endpoints:

* scan hops within one clock leaf, between leaves, and from a ``scan_in`` port (SI pins),
* crossings and synchronizers (``u_register_sync``, first stages, ``u_reset_sync``),
* the register file (``u_ahb_regs``),
* inputs fed straight from an input port, and output ports,
* register copies (a D pin fed through buffers by another register) and registers behind logic,
  by unit.

No hold buffer serves a partition's pins, so the boundary class is empty in every run. A buffer
counts once, for the class of the first endpoint it reaches, and an endpoint once.

Runs
====

=================================  ======================================  ==============  ========
Run                                Layout                                  Hold buffers    Endpoints
=================================  ======================================  ==============  ========
hold-1                             top-timing-2: old tree, chain 16 whole  6,721           4,190
hold-2                             gate copies and spine taps, five        1,913           1,016
                                   core chains, hold margin 15 ps
hold-3 (adopted)                   as hold-2, hold margin 10 ps            1,705           641
=================================  ======================================  ==============  ========

=================================  =================  =================  =================
Class (buffers / endpoints)        hold-1             hold-2             hold-3
=================================  =================  =================  =================
Register copies, query buffer      3,044 / 1,793      266 / 262          212 / 204
Input ports                        1,414 / 255        1,233 / 255        1,276 / 255
Scan, between clock leaves         432 / 228          192 / 182          155 / 136
Scan, within a clock leaf          282 / 330          173 / 173          17 / 17
Output ports                       379 / 191          0 / 0              0 / 0
Registers behind logic, all units  861 / 526          19 / 18            15 / 15
Register copies, refill router     297 / 750          3 / 6              1 / 1
Others                             12 / 117           27 / 120           29 / 13
=================================  =================  =================  =================

The largest class
=================

In hold-1, 3,044 buffers sat in front of the query buffer's scored chunks, each a plain copy of a
loading chunk (``scored_chunk <= ~loading_chunk_n``). A typical path at FF::

    launch  ... clkbuf_leaf_4_core_clk  211.7  u_loading_gate/GCLK  231.0  3 buffers  311.0  loading_chunk_n[253]/CLK
    capture ... clkbuf_leaf_4_core_clk  244.8  u_scored_gate/GCLK   269.7  3 buffers  358.9  scored_chunk[253]/CLK
    clock reconvergence pessimism -33.1 ps, hold time 7.6 ps, uncertainty 8 ps, slack 28.7 ps with one 20 ps buffer

Both clock gates hung on one leaf, so the common path ended there. Behind it each gate drove its
256 registers through three more buffer levels, spread over 150 by 190 um, and the 5% derates on
those 85 to 110 ps, early on the launch and late on the capture, took about 10 ps. With the hold
margin of 15 ps, nearly every copy needed a buffer. The cause was the depth of the gated trees, and
it was mended in the clock structure (run record of the top's clock structure): each clock gate is
copied once for each floorplan area that holds its registers, so a gate drives its registers
directly or through one buffer. In hold-2 the class fell to 266 buffers.

The hold margin
===============

The flow repairs hold at the clock-tree stage and again after global routing, both times on
estimated wires. On the tree of hold-2 we set each endpoint's hold slack at FF on the global
route's estimate beside its slack on the extracted wires::

    global route to extraction (8,841 endpoints): worst -9.9 ps, 1st percentile -5.8 ps, median -0.5 ps
    clock tree to extraction (8,404 endpoints):   worst -24.0 ps, 1st percentile -15.0 ps, median -0.5 ps

Repair after global routing has the last word, so its margin needs to cover only the first step.
The top's hold margin is now 10 ps, and the partition keeps its 15 ps, which also covers what flat
timing adds inside a block. hold-3 has 208 fewer buffers than hold-2, and its worst hold at FF is
+8.8 ps in the flow.

Input ports, now the largest class
==================================

The input ports kept about 1,250 buffers in every run, five for each of the 255 west inputs. The
budget of an input counts from the register nearest the mean clock arrival, and the specification's
west budget leaves a minimum input delay of 0. At FF the reference register's early arrival was
243.5 ps and the capture register's late arrival 277.4 ps, and the timer gives no reconvergence
credit between the two, so the derates on the whole latency stand in the hold check. With the
uncertainty and the hold time, a west input needs about 50 ps of delay before its register::

    west_data[100]: reference early 243.5 ps, capture late 277.4 ps, uncertainty 8.0 ps, hold 6.6 ps
    data: input 1.3 ps, port buffer 18.0 ps, four hold buffers 62.8 ps, slack 33.5 ps

The class shrinks with the latency alone: the new tree took core_clk at FF from 342 to 270 ps and
the class from 1,414 to 1,233 buffers. The lower hold margin did not reduce it, since the buffers
were placed at the clock-tree stage, where the estimate read the registers later than the routed
tree does (at FF every west input of hold-3 ends 26.9 ps or more above zero). This class is left as it stands.

Not checked
===========

The classes come from the netlist's structure, not from timing paths, so an endpoint that a hold
buffer reaches through logic is counted even when its own worst hold path does not pass the buffer.
Setup repair cells were not counted. A post-route hold repair on the extracted wires, which would
let both earlier margins fall further, was not tried.
