=======================
Selenge-IDX integration
=======================

The slice is closed in two levels. Each ``score_partition`` is hardened once and placed eight times
in the top level ``selenge_idx``, which holds its own logic in a west and an east region and the
wires between them along a spine and two edge channels. This note gives the constraints of both
levels and how the partition's port budgets follow from the top's, and the floorplan derivations.
The timing targets themselves are the specification's (clocks, uncertainty, corners, I/O budgets).

Constraints
===========

Both levels have one SDC file in ``constraints/``, read in every mode. ``SIGNOFF_MODE`` selects the
mode (``func`` when it is not set):

=========  ===========================  ====================================
Mode       ``scan_en``                  Clocks
=========  ===========================  ====================================
func       held 0 by case analysis      ``core_clk`` 1.0 ns, ``fabric_clk`` 2.5 ns
shift      held 1 by case analysis      both 10 ns
=========  ===========================  ====================================

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. Every cell and wire is derated
5% early and late. The ``fakeram_256x64`` key macro has only a typical view, so its cell delays take
10% either way. Port delays are written through ``at_mean_arrival``, so after the clock tree they
count from the register whose clock arrival is nearest the mean of the level's registers. Times are
in ps and capacitances in fF.

Top level
---------

========================================  ==========  ==============  ===============  ========
Ports                                     Clock       func            shift            Driver, load
========================================  ==========  ==============  ===============  ========
``west_valid``, ``west_kind``,            core_clk    450 ps in       2.5 ns in        BUFx2, 5 fF
``west_last``, ``west_data``
``west_ready``, ``west_query_credit``     core_clk    250 ps out      2.5 ns out       BUFx2, 5 fF
``east_valid``, ``east_last``,            core_clk    400 ps out      2.5 ns out       BUFx2, 5 fF
``east_data``
``ahb_*`` (``ahb_hresetn`` included)      fabric_clk  1.375 ns        2.5 ns           BUFx2, 5 fF
``scan_in``, ``scan_out`` 0 to 16,        core_clk    250 ps          2.5 ns           BUFx2, 5 fF
18 to 21
``scan_in``, ``scan_out`` 17              fabric_clk  625 ps          2.5 ns           BUFx2, 5 fF
``core_rst_n``                            none        1.0 ns bound    10 ns bound      BUFx2
========================================  ==========  ==============  ===============  ========

Ports that the specification gives no budget keep a quarter of their clock's period outside. Every
minimum delay is 0.

The core and fabric clocks are asynchronous. Every crossing goes through ``sync_bit`` or a four-phase
handshake whose data is held until the synchronized request is seen, so the crossings have no hold
check (``set_false_path -hold``) and a maximum delay of one core period with clock latency ignored.
That keeps the bits of a crossing word within one cycle of the faster clock of each other, well
inside the two synchronizer stages that the request takes. ``core_rst_n`` enters ``reset_sync``
only and gets the same bound from its pin. There is no other exception.

Partition
---------

The partition's budgets are its own, taken from the wires of the top that feed it, and hold in both
modes as shares of the period.

==================================================  ====================  ===========  ============
Ports                                               Edge                  Outside      Inside (func)
==================================================  ====================  ===========  ============
``query_start``, ``query_half``, ``query_chunk``,   inner (north)         60%          370 ps
``query_weight``, ``core_rst_n``
``refill_valid``, ``refill_address``,               outer (south)         60%          370 ps
``refill_beat``, ``refill_data``
``score_valid``, ``score_value``                    outer (south)         60%          370 ps
``scan_in``, ``scan_out``                           outer (south)         40%          570 ps
==================================================  ====================  ===========  ============

Inputs are driven by a BUFx4 and outputs load 8 fF. Every minimum delay is 0.

The query chunk, weight, start and half are registered once where the spine leaves the west region.
That register drives the input registers of all eight partitions in one cycle, over about 470 um of
buffered M6 to the far end of column 3. At SS a DFFHQNx1 gives its output after about 65 ps, and a
BUFx6f that drives 100 um of M6 (0.0119 kohm and 0.176 fF a micron) takes about 54 ps plus 8 ps for
the wire itself, so the spine costs about 290 ps. With about 30 ps of skew between the top's and a
partition's registers and 5% of variation, the top needs about 400 ps of its 600. The partition keeps
370 ps (after 30 ps of uncertainty) from its pin to the input register, which sits at the pin and
needs under 100 ps.

The synchronized core reset reaches the partitions from a top register in the same way, and the
refill buses run along the outer edge channel of each row from the west region, about as far as the
spine. The scores leave an output register at the outer edge and run along the same channel to the
top's input register in the east region, up to about 460 um for partition 0. Both get the same 60%.

Inputs are driven by the last repeater of a spine or channel wire (taken as a BUFx4), and each output
loads the first repeater of its channel (about 1 fF) through a stub of up to 40 um of M4 (about
7 fF), so 8 fF.

The scan ports connect straight to the top's ``scan_in`` and ``scan_out``, which keep a quarter of
their period outside the top. The wire from the top's pins to the far partition takes up to another
15%, so a partition keeps 40% outside for them.

The abstract views of the partition (LEF and Liberty, one corner a session) are written with
``SDC_NO_DRIVERS`` set, which leaves the driving cells out. A timing model counts the driving cell of
the clock port into every arc, so it is left for the top to add.

Floorplans
==========

Partition
---------

The floorplan script sizes the die from the netlist. The netlist of run place-3 holds 2,277 um2 of standard
cells and eight macros of 16.72 x 42.0 um (5,618 um2), so at 54% the core is 14,620 um2, which at
1:1.3 is 106.0 x 138.0 um. Four rows (1.08 um) of margin keep the M1 and M2 rails off the die edge,
so only the M6 straps become supply pins, and the die is 108.2 x 140.1 um. These figures move with each
netlist.

The core's width is rounded up to whole sites (0.054 um) and its height, 1.3 times the width, up to
whole rows (0.27 um). At about 106 x 138 um that makes the core at most 0.30% larger than the
netlist needs at 54%, so the starting utilization lies between 53.84% and 54%. The floorplan writes
it to its utilization report, and the targets check holds it to 54% within 0.2 points, which covers
the rounding and fails a target moved by a quarter point. Route-4 starts at 53.97% (2,283.8 um2 of
cells and 5,617.9 um2 of macros over a core of 106.110 x 137.970 um). Once routed, its cells, taps
and macros fill 57.6% of the core, because repair, the clock tree and the taps add cells after the
floorplan.

The macros fill the outer edge in two rows of two pairs. Macro ``g`` (MY, pins east) stands at the
core's west edge or in the middle, and macro ``g+4`` (R0, pins west) faces it across a channel, so
every macro pin edge looks into a channel. The two pairs of a row sit back to back. With the macros
flush with the core's west and east edges, a channel is ``(106.0 - 4 x 16.72) / 2 = 19.6 um`` wide,
and the macro rows reach 85.2 um from the die's outer edge. Rows stop 2 um short of every macro,
which leaves 15.6 um of tapped rows in each channel.

==========  ===========  =================  ======================================
Row         Pair         Channel holds      Macros (west, east)
==========  ===========  =================  ======================================
outer       west         group 0            ``u_key_ram_0`` MY, ``u_key_ram_4`` R0
outer       east         group 1            ``u_key_ram_1`` MY, ``u_key_ram_5`` R0
inner       west         group 2            ``u_key_ram_2`` MY, ``u_key_ram_6`` R0
inner       east         group 3            ``u_key_ram_3`` MY, ``u_key_ram_7`` R0
==========  ===========  =================  ======================================

A channel holds its group's slice of the key register (128 flops, about 47 um2) and the macros'
hold buffers, a few percent of its 1,300 um2. During global placement a partial blockage holds both
channels to 25%, so the multipliers and adder trees go to the inner strip (106 x 52 um) as planned.
The blockages are removed before legalization.

The grid has M1 and M2 rails, M5 straps (0.12 um wide, 5.4 um pitch) and M6 straps (0.288 um,
5.4 um). The macros' M4 supply bars connect to the M5 straps that cross them. Taps stand every
25 um in each row. Signal pins are on M5: the inner (north) edge takes ``query_*``, ``core_clk``,
``core_rst_n`` and ``scan_en``, the outer (south) edge ``refill_*``, ``score_*``, ``scan_in`` and
``scan_out``. Signals route on M2 to M6.

Top
---

The top follows from the partition's outline of 108.27 x 140.13 um. Four columns with 10 um
channels between them and a 20 um region at each side make 503.08 um. Two rows with the 12 um spine
between them and a 12 um channel along each outer edge make 316.26 um, which is rounded down to
1,171 rows of 0.27 um (316.17 um): the north channel takes the remainder and is 11.91 um wide. With
the same four-row margin the die is 505.24 x 318.33 um.

Partition ``p`` stands in column ``p / 2`` (0 at the west) and row ``p mod 2`` (0 in the north). The
north row is mirrored (MX), so both rows turn their inner edge, with the query pins, to the spine,
and their outer edge, with refill and score pins, to the edge channels. The spine, the column
channels and the edge channels are held to 25% during global placement, which leaves them to the
repeaters of the broadcast and channel wires and keeps the units in the west and east regions.

The grid has M1 and M2 rails, M5 and M6 straps as in the partition where the top's own cells
stand, M7 straps (0.544 um, 10.752 um pitch) over the whole array to meet the partitions' M6
straps, and M8 straps (1.6 um, 16.2 um pitch) and M9 straps (1.6 um, 14.784 um pitch) that carry
the supply only. The M9 straps are the
supply pins, and the supply enters at fixed feed points on them (see `Top supply grid`_). The west
port with ``core_clk``, ``core_rst_n`` and the scan pins is on the west edge, the east port on the
east edge, and the AHB-Lite port with ``fabric_clk`` on the north edge. The scan pins of the top's
own chains are moved along the west edge once the chains are stitched (see `Scan`_). Signals route
on M2 to M7.

Top supply grid
---------------

The top's share of the static drop is 2.3% of the supply on each rail, 16.1 mV at the typical
corner's 0.70 V, where sign-off judges drop. The partition's own 0.7% comes on top of it, inside
the partition.

The load is eight partitions at 65 mW each, the top of the planned range (eight macros accessed at
4 mW each, 2.7 mW on the macro clock pins and up to 30 mW of logic), and the top's own cells at
37 to 38 mW, as the timer estimates them at an activity of 0.1 after the clock tree. That is
0.56 W, or 0.80 A on each rail over 0.161 mm2 (3.5 W/mm2).

M8 and M9 are no thicker than M7 in ASAP7. We price both at 0.4 ohm a square (10 ohm/um at the
0.04 um minimum width, a little above the extraction rules' 8.4 and 8.9), so a 1.6 um strap is
0.25 ohm/um, and the current spreads sideways through M8 and M9 from each feed point. The drop
therefore follows the spacing of the feed points much more than the width of the straps. A feed
point lies where an M9 strap crosses an M8 strap of the same net, which is where the grid has a
node under it.

The early drop runs (run record of the top's supply grid) gave, for the worst cell or partition
pin of each rail:

=======  ================  =============  =========================================  ======  ======
Run      M8 and M9 straps  Feed points    Pattern of one net's feed points           VDD     VSS
=======  ================  =============  =========================================  ======  ======
drop-1   1.6 um, 32.4 um   80 a net       every M9 strap, every second M8 strap      2.95%   2.85%
                                          (32.4 x 64.8 um)
drop-2   1.6 um, 32.4 um   160 a net      every M9 and every M8 strap (32.4 x 32.4)  1.96%   1.95%
drop-3   1.6 um, 16.2 um   80 a net       every second M9, every fourth M8           2.66%   2.51%
                                          (32.4 x 64.8 um)
drop-4   1.6 um, 16.2 um   160 a net      every second M9 and every second M8        1.60%   1.54%
                                          (32.4 x 32.4 um)
drop-5   2.0 um, 16.2 um   160 a net      as drop-4                                  1.49%   1.39%
drop-6   2.0 um, 16.2 um   310 a net      every M9, every second M8 (16.2 x 32.4)    1.40%   1.26%
=======  ================  =============  =========================================  ======  ======

At 80 feed points a net the top misses its share with either grid. With more, the drop levels off
near 1.3 to 1.4%, and the rest lies in the east region's own rails and M5 and M6 straps, where the
sorter and the merger give the top its highest density: the worst cell is always at the east edge.
Halving the pitch of the M8 and M9 straps saves about 0.35 points at 160 feed points, and widening
them to 2.0 um (M8's maximum width) another 0.1, so the straps stay at 1.6 um, a width that has
passed the DRC deck.

The grid therefore has M8 and M9 straps of 1.6 um, and feeds each net at every second M9 pair and
every second M8 strap, with the VSS lattice shifted half a step along each column from the VDD one.

Sign-off draws a partition's current at the middle of each of its M6 straps, so the current of a
whole partition arrives along one line down its middle. On a grid laid on the core's own pitch,
that line lay 4 um from the nearest M7 pair and 13 um from the nearest fed M9 column, and the
partitions read 2.8% at sign-off (run record of the top's supply grid). The M7 and M9 pairs are
therefore spaced from the placed columns: eleven M7 pairs (10.752 um) and eight M9 pairs
(14.784 um) to the column step of 118.272 um, with one M7 pair and one fed M9 pair centred on every
partition. M8 keeps its 16.2 um pitch. Each net then has 170 feed points on a lattice of
29.6 x 32.4 um, and sign-off reads 1.59% on VDD and 1.58% on VSS, at the partitions' middles. The
chip's bumps or redistribution layer must reach these 340 points. The sign-off configuration lists
them as its feed points, written by the drop run, and they must be written again whenever the
partitions or the M8 and M9 straps move.

The early drop run (``make drop-selenge_idx``) draws each partition's current where sign-off does,
at the middles of its M6 straps, and by default gives each partition its own sign-off power of
46.08 mW. It reads 1.98% at the partitions of the adopted grid, about 0.4 points above sign-off, and
3.04% on the grid laid on the core's pitch (run record of the top's supply grid). In that model
the grid holds the top's share up to about 53 mW a partition, which is short of the plan's 65 mW.

Scan
====

Synthesis maps every flop to DFFHQN (DFFHQx4 is kept out, as it has no scan twin). After the
floorplan each DFFHQN becomes the SDFH of the same size and threshold, with SE on ``scan_en``. After
global placement the flops are cut into chains by location. ``scan_en`` gets its buffer tree from
the repair after placement. A pattern is shifted in as many cycles as the longest chain has flops,
so the chains of both levels are kept to one length.

Partition
---------

The partition's flops form two chains of equal length, each running up one half of its strip and
back down the other, so that both ends lie by the outer edge. Each holds 1,328 flops.

Top
---

The top has 6,647 core flops and 139 fabric flops of its own. About half of the core flops lie in
the 20 um west region, a quarter in the east region, and the rest in the spine, the column channels
and the edge channels, as registers of the broadcast and refill wires. Five chains of core flops
(16 and 18 to 21) and one of fabric flops (17) are stitched, so that core and fabric flops never
share a chain. Chains 0 to 15 run inside the partitions (partition ``p`` has chains ``2p`` and
``2p+1``), from the top's pins to the partition's own and back.

A stitch that cuts the core flops into vertical strips west to east by count, as the partition
does, cuts the west region into slivers about 7 um wide and 300 um long, and leaves one chain to
collect the registers spread over the array from x = 135 to 488 um. The top's stitch cuts in two steps instead. The flops of one clock are split by x
into a west part for half the chains, rounded up, and an east part for the rest, so that only two
chains cross the array. Each part is then cut into bands by y, south first. The chain sizes are
fixed before the cut, so that the chains of one clock differ by one flop at most:
``ceil(6,647 / 5) = 1,330`` and ``floor(6,647 / 5) = 1,329``. Each chain runs east through the
south half of its band, in columns of 5.4 um swept up and down in turn, and back west through the
north half, so that both ends lie toward the west edge. Its ``scan_in`` and ``scan_out`` then move
to the free M4 track of the west edge that is nearest its first and last flop.

Once the clock tree is built, each chain of the top is cut again so that the flops of one clock
leaf follow each other. A hop between two leaves needs hold buffers for the skew between them.
Leaves are taken in the order in which the stitched chain first meets them, and within a leaf each
next flop is the one nearest the flop before, starting from the ``scan_in`` pin. The ports, the
output buffer and the membership of each chain stay. No chain ends on a synchronizer's first stage
(``first_stage`` of ``sync_bit``, ``u_reset_sync.stage_1_n``): the stitch and the cut after the
tree both move the last flop that is none to the end. Synthesis adds a suffix to each register's
name (``first_stage$_DFF_P_``), so the patterns that name these stages end in ``*``.

The chains of the routed top (run top-route-8), with their length and the inversions from
``scan_in`` to ``scan_out`` as the chain trace counts them (every SDFH gives its output
inverted, so an odd count shifts the pattern out inverted). The pins are on the west edge, and
the positions are the centres of ``scan_in`` and ``scan_out``:

===============================  ==========  ======  ==========  ====================================
Chains                           Clock       Flops   Inversions  Flops lie in, pins at y (um)
===============================  ==========  ======  ==========  ====================================
0, 1, 4, 5, 8, 9, 12, 13         core_clk    1,328   1,328       north row of partitions, 304.9 to
                                                                 305.7
2, 3, 6, 7, 10, 11, 14, 15       core_clk    1,328   1,328       south row of partitions, 12.7 to
                                                                 13.5
16                               core_clk    1,329   1,329       west part, y 4.7 to 128.7; 81.8,
                                                                 99.4
17                               fabric_clk  139     139         north channel, x 116 to 257; 312.9,
                                                                 316.2
18                               core_clk    1,329   1,329       west part, y 128.7 to 181.0; 128.9,
                                                                 158.2
19                               core_clk    1,330   1,330       west part, y 181.0 to 316.6; 181.3,
                                                                 230.0
20                               core_clk    1,329   1,329       east part, y 4.7 to 157.8; 4.7,
                                                                 107.2
21                               core_clk    1,330   1,330       east part, y 157.8 to 316.3; 158.8,
                                                                 312.7
===============================  ==========  ======  ==========  ====================================

The west part reaches x = 135.2 um, about the middle of the first column channel: it holds the
west region and the registers of the spine, the edge channels and that column channel up to there. A pattern takes 1,330 shifts, 13.3 us at the 100 MHz shift clock, where the
single core chain of 6,647 flops took 66.5 us (run record of the top's scan chains).

The floorplan check holds the top to these targets: every chain from its ``scan_in`` to its
``scan_out``, the chains of one clock within one flop of each other, no chain ending on a
synchronizer's first stage, and no chain longer than the partitions' longest by more than 0.5%.
The core flops do not divide into chains of exactly 1,328, and a sixth core chain would save two
shifts (0.15%) for two more pins, so the bound, 1,334 flops, leaves room for the rounding of five
chains. Four core chains (1,662 flops) or two chains run into one fail it.

Clock trees
===========

``core_clk`` enters at the west edge, 33 um north of the spine's middle. Almost every register
of the top sits behind a clock gate, and placement spreads a gate's registers over the west region,
the spine and the channels, so the clock-tree stage first copies each gate once for every area
that holds its registers: the north and south halves of the west and east regions, and, by column,
the spine, each outer edge channel and each half of a column channel. Each copy stands at the
middle of its registers, and no gate's registers span more than about 130 um. Six buffers then
stand on the middle of the spine, one at each column's clock pins and one 6 um into each region,
and every sink of a band hangs behind its tap: the partitions' pins, the gates and the ungated
registers. The tree builder keeps the taps (RVT BUFx16f, held by ``dont_touch``), builds the way
along the spine to them and the trees below them from LVT buffers of BUFx4f and up, and balances
it all with a skew limit of 40 ps. ``fabric_clk`` gets a plain tree. Clock wires run on M4 to M7.

Each partition's view carries the latency of its own tree (about 190 ps at SS, as a
``max_clock_tree_path`` arc), and the tree builder counts it, so the partitions' pins are clocked
that much earlier than the top's registers, and the registers at both ends of the spine and channel
wires see one clock. The farthest column sets the latency: column 3's tap, 426 um from the port,
is reached at 215 ps at SS, its pins 35 ps later, and its registers 191 ps after that.

On the routed top (run top-clock-10) the latency is the same in both modes, since one tree clocks
both and the gates pass the clock while ``scan_en`` is high:

======  ======  ===========  ==========================  =============  ==============
Corner  Mode    Latency      Top registers, late         Late against   Port registers
                (sign-off)   (mean, min to max)          early          from the mean
======  ======  ===========  ==========================  =============  ==============
SS      func    431.1 ps     442.0 (420.1 to 459.9) ps   94.0 ps        12.6 ps
SS      shift   431.1 ps     442.0 (420.1 to 459.9) ps   94.0 ps        12.6 ps
TT      func    327.1 ps     332.6 (313.1 to 344.6) ps   69.3 ps        10.8 ps
TT      shift   327.1 ps     332.6 (313.1 to 344.6) ps   69.3 ps        10.8 ps
FF      func    267.9 ps     270.6 (249.8 to 280.4) ps   60.6 ps        9.7 ps
FF      shift   267.9 ps     270.6 (249.8 to 280.4) ps   60.6 ps        9.7 ps
======  ======  ===========  ==========================  =============  ==============

The latency is sign-off's mean, midway between early and late arrival. The next two columns are
``make clock-breakdown-selenge_idx`` on the flow's extraction, whose late arrival at the registers
includes the 5% derate, and the spread of the latest late against the earliest early arrival. The
last column is sign-off's largest distance of a port register from the mean. Sign-off's skew figure
is 30.8 ps, and the clock pins' slew at TT is at most 29.4 ps. The partitions' registers, at their
pins plus the view, come at 440.8 ps at SS. The breakdown report gives the way to each partition's
pin, each tap and each gate, at one corner a session with that corner's view of the partition.

The chip clocks sixteen slices and balances its tree to their ``core_clk`` pins, which removes the
latency of a slice but not its variation. A path between a slice's port register and the chip's own
logic shares none of the slice's tree, and the chip's registers beside the slice are clocked that
much later to match, so timing takes the slice's latency 5% late on one side and as much of the
chip's tree 5% early on the other: 10% of the latency is lost to every such path. We give that loss
no more than 5% of the period, the share that sign-off grants a port register's distance from the
mean, so the top's latency at SS is held to 500 ps (50% of the period). top-clock-10 reads 431 ps,
69 ps inside the bound; the tree before it read 595 ps (run record of the top's clock structure).

Threshold mix
=============

Synthesis and repair may use RVT, LVT and SLVT cells, and repair after the clock tree reaches for
SLVT on the long top-level wires, so the routed top comes out with about 25% SLVT logic cells. A
last stage on the routed top swaps every SLVT cell back to its LVT twin one at a time, and keeps the
swap only while every path through the cell keeps 21 ps of setup slack at SS (the 20 ps repair
margin and a 1 ps guard), the worst hold slack is no worse, and no slew or load limit is newly
broken. The two layouts differ only in their implant layers, so nothing is placed or routed again.
The stage times the layout as sign-off does, on the same extraction and one corner a session, and
at the 20 worst endpoints the flow read at most 0.23 ps more slack than sign-off (run record of the
flow's timing against sign-off's), so a guard of 1 ps is enough. The partition needs no such stage.

Hand-off
========

``make handoff`` writes the views that the chip needs into ``build/handoff/``, one folder for each
level, from the databases that sign-off judges: the routed partition (``9_route``) and the
recovered top (``9_threshold``). Nothing there is committed.

================================  =================================================================
File                              Contents
================================  =================================================================
``LEVEL.gds``                     the flow's final GDS, the top's with the partitions merged
``LEVEL.lef``                     abstract: size, signal pins with their layers, supply pins, and
                                  obstructions on every layer the level uses (M1 to M6 in the
                                  partition, M1 to M9 in the top)
``LEVEL_ss.lib``, ``_tt``,        timing models at SS, TT and FF, each written in a session with
``_ff``                           that corner alone
``LEVEL.v``, ``LEVEL.pg.v``       the routed netlist, and the same with supply connections for LVS
``LEVEL.spef``                    parasitics of the routed DEF, extracted as sign-off extracts them
``LEVEL.func.sdc``, ``.shift``    the level's SDC in each mode, written out in plain SDC
``strip_platform.sh``             the script that removes the 256x128 macro from a platform copy
``manifest.csv``                  each file with its level, the stage and log that made it, the
                                  commit and whether the tree was clean, and its sha256
================================  =================================================================

ASAP7's platform has one set of extraction rules, so each level has one SPEF, and the manifest says
so. The SDC files are written by a session that read the project's SDC with ``SIGNOFF_MODE`` set,
on the extracted layout at SS, so the port budgets of ``at_mean_arrival`` appear with the reference
pin picked at SS. The drivers and loads in them are those sign-off reads.

The timing models are written like the partition's views, from the SDC in the functional mode with
``SDC_NO_DRIVERS`` set, which the top's SDC now honours as the partition's does. Each model begins
with a comment that gives its corner, its SPEF, the typical-only key macro and its 10% derate and
the SDC mode. Their setup and hold arcs already hold the SDC's 5% derates, while the clock-to-output
arcs hold none, so whoever reads a model must derate the cell 5% early and late, as our own SDC
does at the top. The read-back below showed this: with the derates left off the model, the
partition's outputs came out 16 to 20 ps apart from the layout.

Checks of the hand-off
----------------------

``make withdrawn-check`` reads the RTL of both levels, every netlist, LEF, Liberty, SDC and SPEF
of the hand-off with the cell names of both GDS files, the routed DEFs and the platform copy under
``build/platform``, and fails on any name that holds ``256x128``. It builds nothing first, so it
also serves the faults of sign-off. ``make test-withdrawn-check`` plants the name in a GDS cell and
in a netlist of a scratch copy and sees both levels fail.

``make readback-score_partition`` and ``make readback-selenge_idx`` read each level's SS model
back. A wrapper puts a register on every signal port, clocked by a clock of its own whose source
latency sets its edge at the port budget of the level's SDC (counted from the model's clock
latency), and carries the SDC's clocks, uncertainty, derates and hold exceptions. The wrapper is
timed twice, once with the model and once with the routed netlist and its SPEF in place of the
model, and for every port we compare the latest and earliest time that the input register may
switch, or the arrival at the output register. Outside the level the two sessions are the same, so
the difference is the model's error. ``make test-readback`` scales the clock-to-output delays of
one output of each model by 1.1, and the read-back then fails that output (by 43.4 ps in the
partition and 84.9 ps at the top).

A port passes when the two differ by at most 3 ps plus 2% of the arc. The 3 ps covers the wire
between a pin and its first cell. The model times it with the SPEF's resistance, while the wrapper
sees it as a load alone, since the level's SPEF joins it to the port and not to the register that
drives it in the wrapper (the timer says so for every port net). The largest resistance times
capacitance of a partition port net is 1.9 ps (``query_chunk[57]``, 519 ohm and 3.6 fF), and the
first cell then sees a slower edge, which adds about half as much again. The 2% covers the model's
tables. Between the index points that our slews fall on (20 and 40 ps) the tables bend by well
under 0.5% of the arc, the output tables are looked up at a load between two index points
(0.17 and 2.9 fF) where the delay is close to straight, and the output's driver sees the wrapper's
register in place of the 5 or 8 fF of the SDC, which its effective capacitance follows to about
1%.

On the partition and top of commit 13adb5f (run handoff-1, SS) the read-back gave:

==================  ======  ==========  =====================================  ===================
Level               Ports   Compared    Largest difference                     Result
==================  ======  ==========  =====================================  ===================
score_partition     435     870         +2.54 ps, hold of ``refill_data[85]``  pass
                                        (bound 4.04); +3.74 ps, clock to
                                        ``scan_out[0]`` (bound 9.97)
selenge_idx         635     1,205       -34.6 ps, hold of ``ahb_haddr[5]``     fail, 29 times
                                        (bound 3.98); +25.1 ps, setup of
                                        ``ahb_haddr[4]`` (bound 10.96)
==================  ======  ==========  =====================================  ===================

At the top, every output agrees within 2.9 ps, the west data, scan and reset inputs within 2.5 ps
and ``west_valid`` within 4.8 ps, inside its bound. The misses are the
inputs of the AHB-Lite port that reach the register file's control (``ahb_haddr``, ``ahb_hsel``,
``ahb_htrans``, ``ahb_hready``, ``ahb_hresetn``, ``ahb_hwrite``) and the hold of ``west_kind``. On
all of them the model asks less than the layout: the setup arcs are 12 to 25 ps short and the hold
arcs 9 to 35 ps short, so a chip timed with the top's model is optimistic at these inputs. The
write data inputs of the same port agree within 0.7 ps. On ``ahb_hsel`` the layout's hold path
needs the capture clock's late latency (175 ps), and the model's arc matches that latency taken
early (about 158 ps) to within a ps, but the cause is not settled. Until it is, the chip must time the AHB-Lite
inputs and ``west_kind`` with the top's netlist and SPEF, or keep 25 ps of setup and 35 ps of hold
at them. This is a listed miss: ``make readback-selenge_idx`` fails, and with it
``make handoff-check``.

``make handoff-check`` builds the hand-off and runs all three checks. ``make own-checks`` runs the
withdrawn-name check (as ``handoff-withdrawn``, which builds the hand-off first) and the
partition's read-back, and ``make test-own-checks`` runs both tests. The top's read-back stays out
of ``own-checks`` while it fails, so that ``make signoff`` is not stopped by a known miss.

Faults of sign-off
------------------

Both sign-off configurations plant three faults of the project's own, each from
``tests/faults/``:

=================================  ==========================================  =================
Fault                              Caught by                                   Run
=================================  ==========================================  =================
The key memory on                  ``make withdrawn-check``, in the RTL. The   both levels
``fakeram_256x128``                RTL no longer elaborates, which sign-off
                                   reports as an error of ``design`` and not
                                   as a failed item, so no sign-off check can
                                   catch it.
The fabric's error acknowledge     ``bench``: the crossing test finds an       both levels
cleared by the core reset          ERROR bit clear when an event was due
alone
The first scan input of the        ``make scan-shift-score_partition`` (chain  both levels
routed partition netlist tied      1 of 1,328 flops: 45 of 96 bits wrong), at
low                                the top ``make scan-shift-selenge_idx``
=================================  ==========================================  =================

The acknowledge fault was not tried against ``crossings``, whose copy of the layout would need a
netlist synthesized from the changed RTL and written to the DEF that sign-off reads. The scan
fault ties the first scan input of the netlist, whichever chain holds it, so it does not depend on
how the top numbers its chains. Its command passes ``-o`` for the routed files, so that make does
not rebuild them on account of the times of the copy. ``make signoff`` builds the hand-off before
the partition's run, since the first fault's command reads it.
