=======================
Selenge-IDX integration
=======================

Selenge-IDX is the token-selection indexer slice, placed sixteen times on the chip, one beside each
attention core. It is closed in two levels. The block ``score_partition`` is hardened once and
placed eight times, in a 2x4 array, in the top level ``selenge_idx``. The top holds its own logic in
a west and an east region and the wires between them along a spine and in channels. The chip places
the top as a hard block and reads its outline, pins, supply straps and views, and the top's timing
reads the partition's views, so both levels are handed off.

The timing targets are the specification's. Every measured figure here names the run that made it.
The release run is the whole sign-off run that judged both layouts as they are handed off.

Release 1.4 is handed off (`Release 1.4`_): the 1.1 GHz grade laid out again with spare cells
and a partition input model that matches the top, with ECO 2 made on its top in the metal layers
alone. Release 1.3, the 1.1 GHz grade of release 1.2 (`The 1.1 GHz grade`_), stays as it was signed off. Release 1.2
re-implements both levels with the function of release 1.1 (the RTL
with ECO 1's patches), with the same outlines, pins, supply grids and partition floorplan, to
recover hold buffers and to build the top's clock tree to the boundary budget (run record of the
layouts of release 1.2). Its release run, on a fresh clone of commit 85cf8f7 (run record of
release 1.2), signed off the partition; the top passed every check but the slice's power goal,
which is open. Release 1.1 ran on a fresh clone of commit f9cc610 (run record of release 1.1),
and judged the partition of release 1.0 and the top after ECO 1, the functional change made on the
routed top of release 1.0 (run record of ECO 1). Figures of the floorplans, pins, supply and budgets below hold for all three releases;
figures of the clock tree, latency and hold name their release.

Release 1.4
===========

Release 1.4 is release 1.3's grade laid out again with spare cells at both levels and with the
partition's inputs modelled as the top drives them in place (``RELEASE=1.4``, folders
``*_r14``, configurations ``signoff/score_partition_r14.toml`` and
``signoff/selenge_idx_r14.toml``). On that base, ECO 2 fixes the count snapshot crossing of
``register_sync`` in the top's metal and via layers alone (``signoff/selenge_idx_eco2.toml``).
The chip takes the partition of the base and the top after ECO 2. RTL, function, outlines, pins,
channels, layers, supply grids and the clock trees' design are release 1.3's, so the sections on the
grade below hold for release 1.4, apart from the figures given here.

Spare cells
-----------

Each level gets its spare cells in a stage of its own (``5_spare``, ``flow/spare_cells.tcl``),
after the scan chains are stitched and before detailed placement, so the spares are legalized
with the logic, take no part in the chains, and are seen as placed cells by every later stage.
They are groups on a grid over the level's own logic, and a grid point gets a group only where the
RTL's cells already stand within 6 um at global placement (at least ten at the top). The groups
therefore keep off the key macros, the partition array and the empty stretches of the channels,
where they would only block routing.

The mix follows what this design's fixes have needed. ECO 1 added 23 cells, 12 for its logic
cones (AOI21, AND3, AO32 and inverters) and 11 buffers from repair, and ECO 2 needs a
NAND2 and a NOR2. Each group holds a reserve of each kind besides. The library has no mux, so an
AO22 with an inverter stands in for one.

===================  =============================================================  ======  =========
Level                Group (cells)                                                  Groups  Share
===================  =============================================================  ======  =========
``score_partition``  INVx2 x2, BUFx2, NAND2x1 x2, NOR2x1 x2, AOI21x1, OAI21x1,      10      130, 0.74%
                     AO22x1, SDFHx1, TIELOx1, TIEHIx1 (13)
``selenge_idx``      INVx2 x2, BUFx2, BUFx4f, NAND2x1 x2, NOR2x1 x2, NAND3x1,       27      513, 1.80%
                     NOR3x1, AND3x1, AOI21x1 x2, OAI21x1, AO32x1, AO22x1, SDFHx1,
                     TIELOx1, TIEHIx1 (19)
===================  =============================================================  ======  =========

The share is of each level's placed cells in sign-off (17,655 and 28,434). A top group holds a cone
of ECO 1's size, and 27 groups put one within about 20 um of every part of the top's own logic:
ten in the west region (query buffer, refill router and west port), eight in the east region
(sorter's last stage, top-k merger and east port), four in the north edge channel under the
register file and its crossings (``register_sync``, ``ahb_regs``), and five along the spine
(query broadcast, pass control, batch sorter). The partition's ten groups cover its inner strip,
a 5 x 2 grid over the dot products and score units. Its fixes are expected to be fewer and
smaller, since its logic is datapath that eight copies share, and any fix there changes all eight.
The spare cells leave the placed counts within the goals (below).

Every input of a spare gate, and the flop's clock, data and scan pins, is tied low through the
group's TIELOx1; the TIEHIx1 stands ready for a fix that needs a 1. Outputs are left open. Every
cell is named ``spare_<area>_<column>_<row>_<cell>_<index>`` (for example
``spare_north_4_0_nand2x1_0``), so ``get_cells spare_*`` finds them all, and they and their tie
nets are ``dont_touch``, which keeps repair, hold buffering and the threshold and power recovery
away from them. The spare flops' clock pins are tied, so they are no sinks of the tree, and the
own floorplan and scan checks and the boundary budgets leave them out and report them.

The partition's input model
---------------------------

The partition's data inputs (query, refill and core reset) are now driven in its SDC as the top's
last repeater drives them in place. Flat timing of release 1.3's layouts gave 105 to 118 ps of
slew at SS at the partitions' first cells. The partition's SDC keeps the BUFx4 driving cell and
loads its output with 46 fF (``set_load -max``), which gives 181 ps at the pin, the slowest edge
measured in place with margin for the top's next layout, and takes the loaded repeater's 83 ps off
the input delay, so the budget counted to the pin is still 72% (571 ps of input delay plus the
repeater's 83 ps). The scan inputs keep release 1.3's model.

``make input-model-check`` times the partition alone with its SDC and extracted wires, the top with
the partition's view, and both levels flat with the top's data held at the budget, and compares
them pin by pin. On the base's layouts (r14-base-1) the partition alone reads less setup slack than
flat timing at every one of its 17 worst input pins (by 4.7 to 20.6 ps), and over all 3,312 input
pins of the eight copies at most 0.74 ps more. Its test (``make test-input-model-check``) shows the
check failing on release 1.3's constraints, where the partition alone reads 23.6 ps more at the
worst pin. The worst pin three ways, at SS in ps from the partition's mean clock arrival:

======================================  ===================  ===========  ===================
``u_partition_6/query_chunk[159]``      Flat                 Top, view    Partition alone
======================================  ===================  ===========  ===================
Top's share, launch to the pin          \                    544.28       666.32 (budget)
Slew at the first cell                  113.1                in the view  181.7
First cell                              HB1xp67              in the view  HB1xp67
Partition's use from its mean           220.42               219.73       231.81
Slack                                   144.26               144.99       10.42
Slack with the top at the budget        22.22                \            10.42
======================================  ===================  ===========  ===================

Alone, the first cell sees the loaded repeater's edge and is 11.4 ps slower than flat, so the
partition alone is 11.8 ps more pessimistic than flat timing with the top at the budget. The view
agrees with flat timing within 0.9 ps at these pins.

The split was derived again from this timing. The partition alone leaves 10.4 ps at its worst input
(``query_chunk[159]``) with 72% of the period outside, so 73% would leave it 1.3 ps, less than the
4 to 6 ps by which flat timing reads a block's paths worse than the block alone. The top's worst
shares, counted from the partition's mean clock arrival, are 685.3 ps for a query input
(``u_partition_7/query_chunk[145]``) and 732.4 ps for a refill input
(``u_partition_7/refill_data[56]``), 19 and 66 ps past the budget. They fall on inputs where the
partition uses 150 ps or less, so flat timing, which pairs the top's share with the partition's
own use at the same pin, passes there (+26.3 ps at ``u_partition_7/refill_data[56]``). No split
holds both levels' worst pins at once, so 72% stays, with flat timing as the check of those
pins. After the score outputs the partition's latest arrival is 257.3 ps from its mean
(``score_value[9]``), well inside the 50% that leaves 454 ps outside, so 50% stays too.

ECO 2
-----

ECO 2 changes the count snapshot's clock gate enable from ``(~request & ~acknowledge) | core_reset``
to ``~request & ~acknowledge & ~core_reset`` (``eco/eco2_rtl.patch``, interface, Counts at a core
reset). It changes the enable alone; no register's next state changes. The rule that every clock
gate's enable includes its domain's reset is broken on purpose here, because the snapshot has no
reset and must hold still through one. The stage (``make RELEASE=1.4 eco-selenge_idx_eco2``,
``flow/selenge_idx/eco2.tcl``) starts from the routed base top (``9_threshold``) and maps the new
enable onto a NAND2 and a NOR2 of the spare group nearest the request and acknowledge flops
(``spare_north_2_0``, 10.2 um from both together). Their QN outputs are SDFHx1 drivers and must
not drive a long wire, so the NOR2 drives the 70 um to the gate instead (250 ps of slew at SS,
against the limit of 320 ps):

==================================  =========================================================
Patch                               Layout
==================================  =========================================================
``~request & ~acknowledge``         ``spare_north_2_0_nand2x1_1``, inputs the request's and
                                    the synchronized acknowledge's QN, output
                                    ``eco2_snapshot_load_n``
``& ~core_reset``                   ``spare_north_2_0_nor2x1_0``, inputs ``eco2_snapshot_load_n``
                                    and the core reset, output ``eco2_snapshot_enable``
Gate enable                         ENA of ``u_register_sync.u_snapshot_gate.u_icg`` and of its
                                    copy at the north edge's column tap
Old enable                          release 1.3's AO21 (``_18824_``) keeps its inputs, its output
                                    is left open
==================================  =========================================================

Seven nets change pins: the request's and acknowledge's QN, the core reset, the old enable, the
group's tie-low net (which the two gates leave) and the two new nets. The configuration's goals
(no cell added, moved or resized, at most seven nets routed again) were set from this table before
the first run.

The seven nets lose their wires and are routed in a session of their own, in which every other
net's wires are held as special wiring (``flow/selenge_idx/eco2_route.tcl``), so the router can
touch nothing else. The routed nets are then spliced into the base's DEF
(``scripts/def_splice.py``), so no other net's wires can differ. A plain incremental route was
tried first, on a draft of the base: it cleared one M2 spacing violation by moving the wires of two
untouched neighbours, which a metal-only change of the routed base may not do. With the held
wiring the router cleared the same kind of violation on the seven nets alone.

The first choice of spares, the group nearest the gate (``spare_north_4_0``, 7.7 um from it),
put 70 um of wire on each flop's QN, and sign-off's electrical check failed 10 pins at SS (up to
343 ps of slew against 320). The group beside the flops leaves those nets at 77 and 82 ps.

The ECO's timing at SS and FF equals the base's within 0.2 ps. The new enable path has a full
core cycle, and the core reset's extra load is one NOR2 input.

Figures of release 1.4
----------------------

For the chip, release 1.4 differs from release 1.3 in these figures (whole runs of release-6,
own checks on the same layouts). Everything else in the sections on the grade holds.

================================  ==========================  ==========================
Figure                            Release 1.3                 Release 1.4
================================  ==========================  ==========================
``core_clk`` latency at SS        partition 139.2, top        partition 143.0, top
                                  417.9 ps                    422.3 ps
Skew, port skew at the top        24.4, 8.7 ps                26.4, 9.8 ps
Partition's view at an ideal      120.3 ps, port registers    123.0 ps, port registers
edge, SS                          within 6.2 ps               within 5.6 ps
Top's boundary, SS                +11.7, +11.3, -10.0 ps      +12.6, +14.2, -13.8 ps
Partition power, slice power      50.17, 415.6 mW             50.33, 416.35 mW
Static IR drop                    0.39%, 1.73%                0.48%, 1.73%
Partition's input model           BUFx4, 12.8 ps edge         loaded BUFx4, 181 ps edge,
                                                              571 ps of input delay
================================  ==========================  ==========================

The 1.1 GHz grade
=================

Release 1.3 is the 1.1 GHz grade: release 1.2's RTL and function, cycle for cycle at every port,
laid out again at a ``core_clk`` period of 0.909 ns (``GRADE=1100mhz``, constraints
``constraints/*_1100mhz.sdc``, sign-off configurations ``signoff/*_1100mhz.toml``). The fabric
clock stays at 2.5 ns and scan shift at 10 ns. The outlines, pins, channels, key macros, layers,
supply grids and feed points are release 1.2's, so the sections below hold for the grade as well,
except where this section gives the grade's own figure. Release 1.2 (1.0 GHz) stays buildable and
is rebuilt byte for byte by ``make check-releases``.

What differs from release 1.2
-----------------------------

* Both levels' clock trees are built of SLVT buffers (BUFx4f to BUFx24), and the top's threshold
  recovery leaves the tree's buffers and clock gates as built. The partition's tree is 139 ps at SS
  on sign-off's measure, against 182 ps in release 1.2.
* The partition's port budgets follow the top's measured boundary at 0.909 ns (below).
* The partition's core is fixed at release 1.2's 106.110 x 137.970 um. At 0.909 ns synthesis gives
  a netlist of 2,297.9 um2 of cells against release 1.2's 2,283.8, which the floorplan script
  alone grows into a die of about 15,209 um2, over the outline of 15,172 um2. The starting
  utilization is 54.07%.
* The project's port clock check scales its skews with the period (below).

Latency and skew of the grade
-----------------------------

``core_clk`` of the grade at the top (whole sign-off run sign-off-g13-1 of ``selenge_idx_1100mhz``
on grade-close-4, and ``make GRADE=1100mhz clock-breakdown-selenge_idx`` on the same layout):

======  ===========  ==========================  =============
Corner  Latency      Top registers, late         Late against
        (sign-off)   (mean, min to max)          early
======  ===========  ==========================  =============
SS      417.9 ps     447.7 (432.2 to 459.9) ps   81.9 ps
TT      329.6 ps     352.6 (339.6 to 360.5) ps   63.8 ps
FF      281.7 ps     301.1 (286.0 to 309.1) ps   58.4 ps
======  ===========  ==========================  =============

Both modes read the same. Sign-off's skew figure is 24.4 ps and its port skew 8.7 ps. The
partition's own tree reads 139.2, 104.6 and 86.9 ps at SS, TT and FF with a skew of 12.2 ps
(``score_partition_1100mhz`` in sign-off-g13-1), and its view's latency at an ideal edge is
120.3 ps at SS, which the partition's port registers meet within 6.2 ps (own port clock check).

The bound of the top's latency is half the period, 454 ps, as the chip's tree is derived for
1.0 GHz (`Balancing the chip's tree`_). The port clock check keeps its derivation: the top's share
of a boundary wire counts a skew of 3% of the period between the top's and a partition's registers
(27.3 ps at 0.909 ns), of which 10 ps go to the partition's port registers against the view, which
leaves 17.3 ps between a top register and the partition's pin plus latency; every other port
register is held to 4% of the period (36.4 ps). On the grade's routed top the boundary registers
lie within +11.7 ps (query), +11.3 ps (refill) and -10.0 ps (scores) of their partitions' pins plus
latency, and the core's 1,259 port registers spread over 21.4 ps at SS (own port clock check).

Port budgets of the grade's partition
-------------------------------------

==================================================  ===========  ===========
Ports                                               Max outside  Min outside
==================================================  ===========  ===========
``query_*``, ``core_rst_n``, ``refill_*`` (inputs)  72%, 654 ps  10 ps
``score_valid``, ``score_value`` (outputs)          50%, 454 ps  0
``scan_in``, ``scan_out``                           40%          0
==================================================  ===========  ===========

The budgets come from the top's boundary as routed at 0.909 ns with release 1.2's flow
(grade-route-1), measured at the partition's first cell inside, in flat timing of both routed
levels at SS. The worst input is partition 7's ``refill_data[56]``: the top's share from launch to
the first cell inside is 666.9 ps counted from the partition's mean clock arrival. The SDC counts
an input budget from the reference register that ``at_mean_arrival`` picks, at its late arrival,
which lies 17.8 ps after the mean, so the top needs 649.2 ps in the SDC's terms, and 72% of the
period (654.5 ps) covers it. The worst output share is 406.3 ps. Less the reference's early offset
(17.8 ps) and the 27.3 ps of uncertainty that the measured required time already holds, plus the
8.4 ps of reconvergence credit that the partition takes, the top needs 369.6 ps, and 50%
(454.5 ps) leaves 85 ps to it. The partition then has 236 ps inside for an input, with its setup
and uncertainty, and 454 ps for an output.

The release 1.2 budgets of 60% did not add up to the top's share (71.6% to 73.7% of the cycle)
because two terms differ between the measures. The reference's late offset (17.8 ps) was counted in
both. The driving cell went the other way: the BUFx4 of the SDC gives the pin a slew of 12.8 ps,
while the top's last repeater gives 105 to 118 ps, so the partition's first cell inside (a hold
buffer on most inputs) is about 26 ps faster alone than in place. The partition's input cells are
the platform's hold buffers because the 10 ps hold budget counts from the reference's early
arrival while capture is checked at the register's late arrival plus 8 ps, so a weak HB1 can drive
the whole wire from the pin to its register (about 127 ps and 70 ps of setup at 250 ps of slew).
The partition alone therefore reads up to about 21 ps more setup slack on those inputs than flat
timing does, and flat timing across the hierarchy is the check that the split holds. On the grade's
routed layouts it passes by +20.8 ps of setup at SS into the partitions (``u_partition_6``'s refill
data) and by +41.8 ps of hold at FF (own flat timing check).

The input hold budget stays 10 ps, stated in ns (0.010 ns) in the grade's configuration. The
shortest launch clock to a partition pin at FF was 33.3 ps on the grade's routed top, so a top
register may be clocked up to 23.3 ps before the partition's pin plus its latency, more than the
17.3 ps that the port clock check allows.

Flat timing and the top's ports
-------------------------------

Flat timing across the hierarchy reads the SDC with every register of the slice, so its
``at_mean_arrival`` picks a reference from the mean over 27,959 registers, 21,312 of them inside the
partitions, where the top alone (and sign-off) takes the mean over the top's 6,647. On the routed
layouts at 0.909 ns with release 1.2's flow that moved every top port's delay by 11.3 ps at FF, and
``u_west_port.beat_data[206]`` read -1.9 ps of hold flat against +9.4 ps alone, with the data path
and capture clock equal in both. The top's port budgets are the specification's, counted from the
top's own registers, so the top alone is the timing that the hold repair should see, as it did.
Flat timing now judges only paths that start at a register or key macro and end at neither top
port, within the partitions and across their pins, and prints the top's port paths as not judged.

Power and drop of the grade
---------------------------

On the workload at TT at 0.909 ns a partition draws 50.17 mW in sign-off's power check, 41.90 mW
of it in the key macros (the specification's estimate of 4.4 mW for each of the eight, 35.2 mW,
and 6.70 mW of the macros' Liberty power), and the top's own cells 14.23 mW, so the slice draws
415.6 mW against the grade's goal of 425 mW (sign-off-g13-1). Release 1.2 drew 378.08 mW at 1.0 ns.
The static drop is 0.39% in the partition and 1.73% at the top, against shares of 0.7% and 2.3%,
with each partition counted at its own sign-off power and the same 340 feed points.

Floorplans and pins
===================

=====================  ==================  ==================  ==============  ============  ===========
Level                  Die (um)            Core (um)           Signal pins     Signal        Supply pins
                                                                               routing
=====================  ==================  ==================  ==============  ============  ===========
``score_partition``    108.27 x 140.13     106.11 x 137.97     437, on M5      M2 to M6      M6 straps
``selenge_idx``        505.24 x 318.33     503.06 x 316.17     646, on M4,     M2 to M7      M9 straps
                                                               M5 and M6
=====================  ==================  ==================  ==============  ============  ===========

The outlines are those of route-4 and top-route-6, the layouts of the last whole sign-off runs
(commits aa0b828 and 1990534), and the sign-off goals hold each die to its area (15,172 and
160,834 um2). Both dies keep four rows (1.08 um) between the core and the die edge, so that the M1
and M2 rails stay off the edge and only the straps named above become supply pins. Each level's LEF
has obstructions on every layer the level uses, M1 to M6 in the partition and M1 to M9 in the top.
M8 and M9 carry the supply only.

Partition
---------

The floorplan script sizes the die from the netlist. The netlist of run place-3 holds 2,277 um2 of
standard cells and eight macros of 16.72 x 42.0 um (5,618 um2), so at 54% the core is 14,620 um2,
which at 1:1.3 is 106.0 x 138.0 um. With the four rows of margin the die is 108.2 x 140.1 um. These
figures move with each netlist.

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
The blockages are removed before legalization. Taps stand every 25 um in each row.

The pins sit on two edges, named here for a partition in R0. In the top's north row, which is
mirrored, the inner edge is the south one. Pins keep 2 um from the corners.

==============  ===============================================================  =====  =====
Edge            Ports                                                            Pins   Layer
==============  ===============================================================  =====  =====
inner (north)   ``query_start``, ``query_half``, ``query_chunk``,                277    M5
                ``query_weight``, ``core_clk``, ``core_rst_n``, ``scan_en``
outer (south)   ``refill_valid``, ``refill_address``, ``refill_beat``,           160    M5
                ``refill_data``, ``score_valid``, ``score_value``,
                ``scan_in``, ``scan_out``
east, west      none
==============  ===============================================================  =====  =====

Top
---

The top follows from the partition's outline of 108.27 x 140.13 um. Four columns with 10 um
channels between them and a 20 um region at each side make 503.08 um. Two rows with the 12 um spine
between them and a 12 um channel along each outer edge make 316.26 um, which is rounded down to
1,171 rows of 0.27 um (316.17 um). The north channel takes the remainder and is 11.91 um wide. With
the same four-row margin the die is 505.24 x 318.33 um.

Partition ``p`` stands in column ``p / 2`` (0 at the west) and row ``p mod 2`` (0 in the north). The
north row is mirrored (MX), so both rows turn their inner edge, with the query pins, to the spine,
and their outer edge, with refill and score pins, to the edge channels. The spine, the column
channels and the edge channels are held to 25% during global placement, which leaves them to the
repeaters of the broadcast and channel wires and keeps the units in the west and east regions.

==========  ===============================================================  =====  =========
Edge        Ports                                                            Pins   Layers
==========  ===============================================================  =====  =========
west        ``west_valid``, ``west_kind``, ``west_last``, ``west_data``,     308    M4, M6
            ``west_ready``, ``west_query_credit``, ``core_clk``,
            ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
east        ``east_valid``, ``east_last``, ``east_data``                     250    M4, M6
north       ``ahb_*`` (``ahb_hresetn`` included), ``fabric_clk``             88     M5
south       none
==========  ===============================================================  =====  =========

Pins keep 2 um from the corners. The pin placer sets their positions on every build, and the scan
stitch then moves the pins of the top's own chains (16 to 21) to the free M4 track of the west edge
nearest each chain's first and last flop (see `Scan chains`_). The positions therefore come from the
LEF of the hand-off, not from these notes.

Supply
======

Supply pins
-----------

==========  ======================================  =============================================
Level       Supply pins                             Grid below the pins
==========  ======================================  =============================================
partition   26 M6 straps of each net, west to       M1 and M2 rails, M5 straps (0.12 um, 5.4 um
            east across the core, 0.288 um wide,    pitch), the key macros' M4 bars tied to the
            one VDD and one VSS strap every         M5 straps that cross them
            5.4 um
top         M9 straps, south to north over the      M1 and M2 rails and M5 and M6 straps where
            core, 1.6 um wide, a VDD and VSS pair   the top's own cells stand, M7 straps
            every 14.784 um, 3.2 um apart           (0.544 um, 10.752 um pitch) over the whole
                                                    core, M8 straps (1.6 um, a pair every
                                                    16.2 um)
==========  ======================================  =============================================

The top's M7 straps cross the partitions' M6 straps and are tied to them. Sign-off draws a
partition's current at the middle of each of its M6 straps, so the whole current of a partition
arrives along one line down its middle. The M7 and M9 pairs are therefore spaced from the placed
columns rather than from the core's edge. Eleven M7 pairs and eight M9 pairs fit the column step of
118.272 um, and one M7 pair and one fed M9 pair are centred on every partition. M8 keeps its 16.2 um
pitch.

Feed points of the top
----------------------

The chip must feed the top on its M9 straps at the points that the drop analysis assumed. Each net
is fed where one of its M9 straps crosses one of its M8 straps, which is where the grid has a node
under the strap. Every second M9 pair is fed (every 29.568 um), and in each fed strap every second
M8 crossing (every 32.4 um). Neighbouring fed columns are offset by half that step, so that the
points of one net form a staggered lattice of 29.6 x 32.4 um. The VSS points lie on the other strap
of each M9 and M8 pair (3.2 um west and 3.2 um south), moved half a step (16.2 um) along the column
from VDD's. In the top's frame (origin at the die's lower left corner, R0):

=====  ==========================  ====================================================  ======
Net    Fed M9 straps, x (um)       Points along a fed strap, y (um)                      Points
=====  ==========================  ====================================================  ======
VDD    17.719 + 29.568 k,          6.28 + 32.4 j where k is even, 22.48 + 32.4 j where   170
       k = 0 to 16                 k is odd, j = 0 to 9
VSS    14.519 + 29.568 k,          19.28 + 32.4 j where k is even, 3.08 + 32.4 j where   170
       k = 0 to 16                 k is odd, j = 0 to 9
=====  ==========================  ====================================================  ======

The points are listed one by one as the feed points of the top's sign-off configuration
(``[power]`` sources of ``signoff/selenge_idx.toml``). ``flow/selenge_idx/power_drop.tcl`` writes
them (``make drop-selenge_idx``, into ``reports/drop.sources.toml``) from the straps of the placed
top, and they must be written again whenever the partitions or the M8 and M9 straps move.

The chip's bumps or redistribution layer must reach all 340 points. The analysis holds every point
at the supply (0.70 V at the typical corner, where drop is judged), so whatever the chip's own
bumps and redistribution drop before a point adds to the figures below. At the slice's sign-off
power on the workload (382.1 mW at TT, top-route-6) each rail carries 0.55 A, about 3.2 mA a point
on average. Fewer points do not hold the top's share (see `How the grid was sized`_).

Drop shares and results
-----------------------

The specification allows a static drop of 3% on each rail, shared between the levels, whose drops
add: 0.7% for the partition, inside it, and 2.3% for the top, from the feed points to the
partitions' pins and the top's cells.

==========  ===============  ==============================  ====================================
Level       Share            Measured                        Run
==========  ===============  ==============================  ====================================
partition   0.7% (4.9 mV)    0.28%                           route-4, whole sign-off run at
                                                             aa0b828
top         2.3% (16.1 mV)   1.59% on VDD, 1.58% on VSS,     top-route-6, whole sign-off run at
                             at the partitions' middles      1990534
==========  ===============  ==============================  ====================================

Sign-off judges drop at TT (0.70 V), with each partition at its own run's power on the workload
(46.08 mW) and the top's cells at theirs (13.5 mW). Partition and top together come to at most
1.87% of the 3%. The release run read the same drops on the layouts handed off, 0.28% and 1.59%.

How the grid was sized
----------------------

The plan's load is eight partitions at 65 mW each, the top of its range (eight macros accessed at
4 mW each, 2.7 mW on the macro clock pins and up to 30 mW of logic), and the top's own cells at
37 to 38 mW, as the timer estimates them at an activity of 0.1 after the clock tree. That is
0.56 W, or 0.80 A on each rail over 0.161 mm2 (3.5 W/mm2).

M8 and M9 are no thicker than M7 in ASAP7. We price both at 0.4 ohm a square (10 ohm/um at the
0.04 um minimum width, a little above the extraction rules' 8.4 and 8.9), so a 1.6 um strap is
0.25 ohm/um, and the current spreads sideways through M8 and M9 from each feed point. The drop
therefore follows the spacing of the feed points much more than the width of the straps. The early
drop runs (run record of the top's supply grid) gave, for the worst cell or partition pin of each
rail:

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

On a grid laid on the core's own pitch, the line down a partition's middle lay 4 um from the nearest
M7 pair and 13 um from the nearest fed M9 column, and the first whole sign-off run of the top
(top-route-4) read 2.83% at ``u_partition_5``. Spacing the M7 pairs from the columns alone gave
2.26% (drop-8), and spacing the M9 pairs as well gave 1.59% on VDD and 1.58% on VSS (drop-9), the
figures that top-route-6 then read in its whole run.

The early drop run (``make drop-selenge_idx``) now draws each partition's current where sign-off
does, at the middles of its M6 straps, and by default gives each partition its own sign-off power of
46.08 mW. It reads 1.98% at the partitions of the adopted grid (drop-13), about 0.4 points above
sign-off, and 3.04% on the grid laid on the core's pitch (drop-11). In that model the grid holds the
top's share up to about 53 mW a partition, which is short of the plan's 65 mW (drop-14 reads 2.79%).

Clocks
======

==============  ==========  ========  ========  ==================  ============  ======================
Clock           Pin         Period,   Period,   Setup uncertainty   Hold          Tree
                            func      shift                         uncertainty
==============  ==========  ========  ========  ==================  ============  ======================
``core_clk``    west edge   1.0 ns    10 ns     3% of the period    8 ps          gate copies, spine
                                                                                  taps, partitions'
                                                                                  pins set to their
                                                                                  boundary registers
``fabric_clk``  north edge  2.5 ns    10 ns     3% of the period    8 ps          a plain tree
==============  ==========  ========  ========  ==================  ============  ======================

The two clocks are asynchronous. Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, with 5%
of on-chip variation on every cell and wire. One tree clocks both modes, and every clock gate passes
the clock while ``scan_en`` is high, so the shift mode sees the functional tree. The partition has
``core_clk`` only.

Clock structure of the top
--------------------------

Almost every register of the top sits behind a clock gate, and placement spreads a gate's registers
over the west region, the spine and the channels, so the clock-tree stage first copies each gate
once for every area that holds its registers: the north and south halves of the west and east
regions, and, by column, the spine, each outer edge channel and each half of a column channel. Each
copy stands at the middle of its registers, and no gate's registers span more than about 130 um. Six
buffers then stand on the middle of the spine, one at each column's clock pins and one 6 um into
each region, and every sink of a band hangs behind its tap: the partitions' pins, the gates and the
ungated registers. The tree builder keeps the taps (RVT BUFx16f, held by ``dont_touch``), builds the
way along the spine to them and the trees below them from LVT buffers of BUFx4f and up, and balances
it all with a skew limit of 40 ps in releases 1.0 and 1.1 and of 15 ps in release 1.2.
``fabric_clk`` gets a plain tree. Clock wires run on M4 to M7.

In release 1.2 a last stage after routing, hold repair and threshold recovery sets each partition's
clock pin (``flow/selenge_idx/clock_align.tcl``). One buffer before the pin, of whichever of eight
RVT and LVT buffers from BUFx2 to BUFx8 comes nearest, puts the pin plus the view's latency at the
middle of the clock arrivals of that partition's boundary registers at SS, on the stage's extracted
wires: the top's registers that launch its query, reset and refill inputs and capture its scores.
It runs twice, the second time on the first pass's buffers with their own wires extracted, and
moves only the new and resized buffers. Every routing step before it moves the clock wires by a few
picoseconds, and the tree's estimates at the clock tree stage put the partitions 18 to 28 ps late
where the extraction puts them early, so the pins are set last.

Each partition's view carries the latency of its own tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, and the tree builder counts it, so the partitions' pins are clocked
that much earlier than the top's registers, and the registers at both ends of the spine and channel
wires see one clock. The tree builder balances a pin to the view's late latency, while the
partition's registers sit at the midpoint of early and late, which left every partition of
release 1.1 about 15 ps ahead of the top's registers; the stage above takes that out. On the routed
top of release 1.2 (``make clock-breakdown-selenge_idx``, late arrivals with the 5% derate at SS),
the clock reaches the array 54.3 ps from the port, each pin's driver 274.9 to 305.9 ps from the
port, the partitions' pins at 312.1 to 329.1 ps and their registers, with the view's 184.2 to
188.3 ps, at 500.5 to 513.3 ps, against 506.5 ps (483.7 to 519.2) for the top's 6,647 registers.

Latency and skew
----------------

``core_clk`` at the top of release 1.2 (whole sign-off run sign-off-r12-1 of ``selenge_idx_r12``
on r12-top-8, and ``make clock-breakdown-selenge_idx`` on the same layout):

======  ======  ===========  ==========================  =============  ==============
Corner  Mode    Latency      Top registers, late         Late against   Port registers
                (sign-off)   (mean, min to max)          early          from the mean
======  ======  ===========  ==========================  =============  ==============
SS      func    473.8 ps     506.5 (483.7 to 519.2) ps   94.8 ps        8.5 ps
SS      shift   473.8 ps     506.5 (483.7 to 519.2) ps   94.8 ps        8.5 ps
TT      func    358.2 ps     382.6 (365.4 to 390.9) ps   69.4 ps        not given
TT      shift   358.2 ps     382.6 (365.4 to 390.9) ps   69.4 ps        not given
FF      func    292.5 ps     312.0 (298.0 to 321.8) ps   63.9 ps        not given
FF      shift   292.5 ps     312.0 (298.0 to 321.8) ps   63.9 ps        not given
======  ======  ===========  ==========================  =============  ==============

The latency is sign-off's mean, midway between early and late arrival. The next two columns are
``make clock-breakdown-selenge_idx`` on the flow's extraction, whose late arrival at the registers
includes the 5% derate, and the spread of the latest late against the earliest early arrival. The
last column is sign-off's largest distance of a port register from the mean, which sign-off gives
at SS only. Sign-off's skew figure is 32.1 ps, and the clock pins' slew at TT is at most 23.7 ps.
The partitions' registers, at their pins plus the view, come at 505.9 ps at SS (late, as the
breakdown reads them). The breakdown report gives the way to each partition's pin, each tap and
each gate, at one corner a session with that corner's view of the partition.

The top of release 1.1 read 422.0, 321.4 and 264.0 ps at SS, TT and FF in its release run, with a
skew figure of 41.2 ps and port registers within 17.6 ps of the mean. Its tree held skew to 40 ps;
that of release 1.2 holds it to 15 ps, which costs 52 ps of latency at SS, inside the own bound of
500 ps (see `Balancing the chip's tree`_).

``fabric_clk`` reaches its registers at a mean of 136.9 ps at SS, 101.7 ps at TT and 81.7 ps at FF,
in both modes (sign-off-r12-1), and the AHB-Lite port's 113 registers lie within 7.5 ps of each
other at SS (own port clock check).

``core_clk`` at the partition, route-4 and the release run on the same layout:

======  ======  ===============  ===============  ====================  ===================
Corner  Mode    Latency          Skew             View, early and late  Port registers
                                                  (ideal edge)          from the view
======  ======  ===============  ===============  ====================  ===================
SS      func    183 ps           18.5 ps          151.4 and 181.3 ps    +6.5 ps at most
SS      shift   183 ps           18.5 ps          not modelled          +5.9 ps at most
TT      func    130 ps           not given        109.5 and 134.6 ps    not measured
TT      shift   130 ps           not given        not modelled          not measured
FF      func    101 ps           not given        83.9 and 110.3 ps     not measured
FF      shift   101 ps           not given        not modelled          not measured
======  ======  ===============  ===============  ====================  ===================

The latency and skew at SS are route-4's, from the run record of the partition's routing, which
gives no other corner and does not name the mode. They are timed with the BUFx4 that the SDC puts on
every input, the clock included. The view is written without that driver, as the top supplies the
real edge, so its arcs are read at zero slew. They are the mean early and late arrival over the
partition's 2,656 flops (151.8 and 181.7 ps on the layout), and the port budgets count from their
midpoint of 166.3 ps. The last column is the port clock check of the same run record as above, in
which the port registers of the query, reset, refill and score ports lie within 6.5 ps of that
midpoint, and the scan ports within 5.9 ps in the shift mode. The views are written in the
functional mode only, so the shift mode is not modelled. That check reads SS alone.

The partition of release 1.2 (r12-part-6, sign-off-r12-1) reads a latency of 182.4, 129.3 and
100.4 ps at SS, TT and FF, with a skew figure of 16.7 ps. Its view gives 148.0 and 177.8 ps early
and late at an ideal edge at SS (midpoint 162.9 ps, against a register mean of 162.2 ps), and its
port registers lie within +5.7 ps of that midpoint (refill), +4.7 ps (query), +2.9 ps (score) and
+4.1 ps (scan, shift mode), by the own port clock check.

Balancing the chip's tree
-------------------------

The chip clocks sixteen slices and balances its tree to their ``core_clk`` pins, which removes the
latency of a slice but not its variation. A path between a slice's port register and the chip's own
logic shares none of the slice's tree, and the chip's registers beside the slice are clocked that
much later to match, so timing takes the slice's latency 5% late on one side and as much of the
chip's tree 5% early on the other: 10% of the latency is lost to every such path. We give that loss
no more than 5% of the period, the share that sign-off grants a port register's distance from the
mean, so the top's latency at SS is held to 500 ps (50% of the period). The top of release 1.2 reads
473.8 ps, 26 ps inside the bound; top-clock-10, the tree of releases 1.0 and 1.1, read 431 ps, and
the tree before it 595 ps (run record of the top's clock structure).

The port budgets of ``fabric_clk`` count from the mean of the top's fabric registers in the same
way (see `Constraints and port budgets`_).

The boundary and a timer hazard
-------------------------------

The project's own port clock check asks that each top register on a boundary wire lie within 20 ps
of its partition's pin plus the view's latency, the top's part of the 30 ps skew that the
partition's budgets assume (see `Constraints and port budgets`_). In release 1.1, whose tree
balanced the pins to the view's late latency, it failed with 39.0 ps (refill), 30.4 ps (score)
and 27.8 ps (query), and the core's port registers spread 41.1 ps against 40 ps. The top of
release 1.2 passes it in both modes. The boundary registers against their partition's pin plus
the view's latency, worst of the eight partitions, on the routed top of release 1.2 (own port clock
check at SS; ``make port-clocks-report`` at TT and FF, each corner with its own libraries and
partition view):

======  =================  ===============  ===============  ===============  ================
Corner  Partitions' pins   Query, reset     Refill           Scores           Core port
        plus latency       (bound 20 ps)    (bound 20 ps)    (bound 20 ps)    registers' spread
======  =================  ===============  ===============  ===============  ================
SS      466.4 to 478.4 ps  +15.4 ps         -15.1 ps         -16.2 ps         27.7 ps
TT      347.8 to 360.6 ps  +13.2 ps         +14.6 ps         +13.5 ps         21.5 ps
FF      281.6 to 294.7 ps  +11.6 ps         +15.5 ps         +16.1 ps         21.2 ps
======  =================  ===============  ===============  ===============  ================

The times are the midpoint of early and late arrival, and a plus sign puts the top's register after
the partition. The check judges SS; TT and FF are a report. At SS every core port register lies
within 19.7 ps of the level's mean of 473.8 ps, and in the shift mode the scan ports pass as well.
Sign-off's clocks check (sign-off-r12-1) and flat timing across the hierarchy pass too.

A timer that reads the kit's clock gate cells with ``scan_en`` held at 1 by case analysis may not
pass the rising clock edge through them. In OpenSTA 3.1.0 their fall arcs from CLK to GCLK carry
conditions and the rise arc has none, and 2,480 of the partition's 2,664 registers had no rising
clock arrival in the shift mode (run record of the own checks, Port clocks). A chip timer that shows
the slice's registers unclocked in the shift mode is meeting this limit of the timer, not a fault of
the slice.

Constraints and port budgets
============================

Both levels have one SDC file in ``constraints/``, read in every mode. ``SIGNOFF_MODE`` selects the
mode (``func`` when it is not set):

=========  ===========================  ============================================
Mode       ``scan_en``                  Clocks
=========  ===========================  ============================================
func       held 0 by case analysis      ``core_clk`` 1.0 ns, ``fabric_clk`` 2.5 ns
shift      held 1 by case analysis      both 10 ns
=========  ===========================  ============================================

Besides the clocks' uncertainty and the 5% derate on every cell and wire, the key macro's cells take
a derate of their own (see `The key macro model`_). Port delays are written through
``at_mean_arrival``, so after the clock tree they count from the register whose clock arrival is
nearest the mean of the level's registers. Times are in ps and capacitances in fF. Every minimum
delay is 0, but for the partition's query, reset and refill inputs in release 1.2, which keep the
hold budget of 10 ps derived below (`Input hold budget`_).

The top's budgets are the specification's, set down in the top's locked sign-off limits
(``signoff/selenge_idx.limits.toml``), which the SDC follows. The partition's are our own, derived
below from the top's wires and set down in the partition's sign-off configuration
(``signoff/score_partition.toml``, not locked) and its SDC.

Top
---

========================================  ==========  ============  ============  ====================
Ports                                     Clock       func          shift         Rests on
========================================  ==========  ============  ============  ====================
``west_valid``, ``west_kind``,            core_clk    450 ps in     2.5 ns in     west port limit
``west_last``, ``west_data``
``west_ready``, ``west_query_credit``     core_clk    250 ps out    2.5 ns out    quarter of a period
``east_valid``, ``east_last``,            core_clk    400 ps out    2.5 ns out    east port limit
``east_data``
``ahb_*`` (``ahb_hresetn`` included)      fabric_clk  1.375 ns      2.5 ns        AHB-Lite port limit
``scan_in``, ``scan_out`` 0 to 16,        core_clk    250 ps        2.5 ns        quarter of a period
18 to 21
``scan_in``, ``scan_out`` 17              fabric_clk  625 ps        2.5 ns        quarter of a period
``core_rst_n``                            none        1.0 ns bound  10 ns bound   crossing exception
========================================  ==========  ============  ============  ====================

Each figure is the time outside the top. The specification's limits give the west port 450 ps
(a NoC router alongside), the east port 400 ps (the gather unit alongside) and the AHB-Lite port
1.375 ns (the fabric is far), in the functional mode. Every other port, and every port in the shift
mode, keeps a quarter of its clock's period outside. Every input is driven by a BUFx2 and every
output loads 5 fF, as the limits also give.

The core and fabric clocks are asynchronous. Every crossing goes through ``sync_bit`` or a
four-phase handshake whose data is held until the synchronized request is seen, so the crossings
have no hold check (``set_false_path -hold``) and a maximum delay of one core period with clock
latency ignored. That keeps the bits of a crossing word within one cycle of the faster clock of each
other, well inside the two synchronizer stages that the request takes. ``core_rst_n`` enters
``reset_sync`` only and gets the same bound from its pin. ``ahb_hresetn`` is timed as an AHB-Lite
input. There is no other exception.

Partition
---------

The partition's budgets are taken from the wires of the top that feed it, and hold in both modes as
shares of the period.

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

Inputs are driven by a BUFx4 and outputs load 8 fF.

The query chunk, weight, start and half are registered once where the spine leaves the west region.
That register drives the input registers of all eight partitions in one cycle, over about 470 um of
buffered M6 to the far end of column 3. At SS a DFFHQNx1 gives its output after about 65 ps, and a
BUFx6f that drives 100 um of M6 (0.0119 kohm and 0.176 fF a micron) takes about 54 ps plus 8 ps for
the wire itself, so the spine costs about 290 ps. With about 30 ps of skew between the top's and a
partition's registers and 5% of variation, the top needs about 400 ps of its 600. The partition
keeps 370 ps (after 30 ps of uncertainty) from its pin to the input register, which sits at the pin
and needs under 100 ps.

The synchronized core reset reaches the partitions from a top register in the same way, and the
refill buses run along the outer edge channel of each row from the west region, about as far as the
spine. The scores leave an output register at the outer edge and run along the same channel to the
top's input register in the east region, up to about 460 um for partition 0. Both get the same 60%.

Inputs are driven by the last repeater of a spine or channel wire (taken as a BUFx4), and each
output loads the first repeater of its channel (about 1 fF) through a stub of up to 40 um of M4
(about 7 fF), so 8 fF.

The scan ports connect straight to the top's ``scan_in`` and ``scan_out``, which keep a quarter of
their period outside the top. The wire from the top's pins to the far partition takes up to another
15%, so a partition keeps 40% outside for them.

Of the 30 ps of skew in the top's share of a boundary wire, the project's own port clock check gives
10 ps to the partition, whose port registers must lie within 10 ps of the view's latency, and 20 ps
to the top (see `Latency and skew`_).

Input hold budget
~~~~~~~~~~~~~~~~~

In releases 1.0 and 1.1 the partition took the data on its spine and edge-channel inputs to arrive
as early as its own mean clock arrival (a minimum input delay of 0), so every input register of the
query, reset and refill ports got hold buffers for a wire that the top cannot make that short.
Release 1.2 gives those inputs a minimum input delay of 10 ps, the first figure of their
``input_pct`` in the partition's sign-off configuration of release 1.2 (1% of the period) and
``PARTITION_INPUT_MIN`` of the partition's SDC. The scan inputs keep 0, since the top's ``scan_in``
pins reach them through its own repeaters only.

The budget is derived from the top's measured boundary (``make boundary-budgets``, flat timing of
the routed top with the routed partition at each of its eight places, on both levels' extracted
wires, at FF, where hold is tightest). The earliest data at a partition's input leaves a top
register, so it comes no sooner than that register's earliest clock arrival, plus its
clock-to-output and the wire, each at FF with the 5% early derate. The top's registers may be
clocked up to 20 ps before the partition's pin plus its latency (the boundary budget above), so

    input hold budget = shortest (clock-to-output + wire) at FF - 20 ps

On the top of release 1.1 the shortest launch clock to pin was 33.8 ps, which leaves 13.8 ps. On the
top of release 1.2 it is 40.3 ps for the refill wires (partition 1) and 46.0 ps for the query wires,
which leaves 20.3 ps. The partition takes 10 ps, below both. Flat timing across the hierarchy is
the check that it holds: on release 1.2, data reaches the partitions' inputs at FF no sooner than
23.2 ps after their mean clock arrival (the core reset at partition 6, 28.1 ps for the refill
wires), and hold across the hierarchy passes in both modes at SS and FF (own flat timing check on
r12-top-8, worst hold +4.7 ps at FF). On the shortest wire above, a top register clocked more than 30 ps before the
partition's pin plus latency would break the budget; the port clock check at 20 ps and flat timing
guard it.

Flat timing judges the paths that start at a register's or key macro's clock pin and end anywhere but
at a top-level port, inside the partitions and across their pins. The top's port paths are printed
and not judged. Their budgets count from the mean clock arrival at the top's registers, and a flat
session takes the partitions' registers into that mean, which moves the reference pin. Sign-off
times the port paths on the top alone, where the reference is the specification's.

The abstract views of the partition (LEF and Liberty, one corner a session) are written with
``SDC_NO_DRIVERS`` set, which leaves the driving cells out. A timing model counts the driving cell
of the clock port into every arc, so it is left for the top to add. The top's SDC honours the same
setting.

Resets
======

The slice has two resets, and neither needs the other. ``core_rst_n`` resets the core clock domain,
the partitions included, and ``ahb_hresetn`` the register file on the fabric clock. Every flip-flop
has a synchronous reset or none, since ASAP7's scan flip-flops have no asynchronous reset, so a
reset acts only on clock edges. Its clock must therefore run while it is low, and ``scan_en`` must
be 0, or the flops take their scan inputs instead. At power-up both may be asserted together. With
both held low from the start, the four-state reset check finds no control output unknown from the
8th core cycle and the 4th fabric cycle on, where it starts to sample (``make reset-x-check``, run
record of the own checks).

Core reset
----------

``core_rst_n`` is asynchronous at the pin and active low. ``reset_sync`` takes it through two
flip-flops, and a register for each group of units carries it to the top's units, with one more
register for each partition and one inside it. The order is the same for both edges of the pin.
Edges are counted from the first ``core_clk`` edge at which the first synchronizer stage takes the
new level, which can be one edge later than the pin suggests.

====  ==============================================  ==============================================
Edge  core_rst_n falls                                core_rst_n rises
====  ==============================================  ==============================================
1     first synchronizer stage                        first synchronizer stage
2     second stage, the core reset is synchronized    second stage
3     the reset registers of the top's units are      the reset registers clear; ``west_ready`` and
      set; ``west_ready`` and ``west_query_credit``   ``west_query_credit`` go high
      go low
4     the top's units reset; ``east_valid`` and       the first west beat can be accepted; the
      ``east_last`` go low; the partitions' reset     partitions' reset pins go high
      pins go low
5     the partitions' own reset register              the partitions' own reset register
6     the partitions' registers reset                 the partitions run
====  ==============================================  ==============================================

A core reset drops ``west_ready``, ``west_query_credit``, ``east_valid`` and ``east_last`` and holds
them low. It abandons the running and the waiting pass, frees both query registers, restarts both
west framers and marks both halves empty. STATUS shows the core in reset (bit 4) within 3 fabric
cycles and 1 core cycle of edge 3, and PASS_COUNT and LIST_COUNT read 0 once the reset has crossed.
The ERROR bits keep their values, and the register port keeps answering throughout.

After the release, the first west beat can be accepted at edge 4. Both halves are empty and the
active half is 0, so the first access that scores is a refill of 2,048 key beats, followed by a
query with ``swap`` set. A query without ``swap`` before that is dropped with EMPTY_HALF. The
partitions leave reset long before the first query can reach them.

Until edge 4 the slice runs on as before. A list is sent whole or not at all (interface, East
port). The testbench resets the core with a list's beat 0 due in each cycle from two before edge 1
to five after it, and checks which lists are sent and that every beat 0 is followed by its beat 1.
The reset travels as a pulse of the length the pin was sampled low, and that must be at least eight
core cycles (interface, Resets).

Fabric reset
------------

``ahb_hresetn`` is active low, and the register file uses it directly as a synchronous reset. The
SDC times both its edges as those of an AHB-Lite input (1.375 ns outside), so the chip must drive it
from the fabric clock's domain.

At the first ``fabric_clk`` edge at which it is low, the register file takes its reset values: the
ERROR bits clear and the counts read 0. While it is low, each error acknowledge can fall with its
request but not rise, and the port takes no transfer, drives ``ahb_hreadyout`` high, ``ahb_hresp``
low and ``ahb_hrdata`` to 0. Scoring, passes and lists go on, and an error event that
the core raised during the reset is reported once the reset ends.

The first access after a fabric reset may come straight away. A transfer whose address phase ends
at the first edge with ``ahb_hresetn`` high is taken with no wait state, and the testbench checks a
write and reads in that cycle.

Scan chains
===========

Synthesis maps every flop to DFFHQN (DFFHQx4 is kept out, as it has no scan twin). After the
floorplan each DFFHQN becomes the SDFH of the same size and threshold, with SE on ``scan_en``. After
global placement the flops are cut into chains by location. ``scan_en`` gets its buffer tree from
the repair after placement. A pattern is shifted in as many cycles as the longest chain has flops,
so the chains of both levels are kept to one length. Every chain shifts at the shift mode's 10 ns,
on the clock of its own flops. Every SDFH gives its output inverted, so a chain with an odd count of
flops shifts a pattern out inverted.

Partition
---------

The partition's flops form two chains of equal length, each running up one half of its strip and
back down the other, so that both ends lie by the outer edge. Each holds 1,328 flops and shifts a
pattern out true. Their ports, ``scan_in[1:0]`` and ``scan_out[1:0]``, are on the outer edge.

Top
---

The top has 6,647 core flops and 139 fabric flops of its own. About half of the core flops lie in
the 20 um west region, a quarter in the east region, and the rest in the spine, the column channels
and the edge channels, as registers of the broadcast and refill wires. Five chains of core flops
(16 and 18 to 21) and one of fabric flops (17) are stitched, so that core and fabric flops never
share a chain. Chains 0 to 15 run inside the partitions (partition ``p`` has chains ``2p`` and
``2p+1``), from the top's pins to the partition's own and back, with no register of the top.

The chains of the routed top (run top-route-8) follow. The chain trace counts as many inversions
from ``scan_in`` to ``scan_out`` as each chain has flops, which sets the pattern's polarity at
``scan_out``. The pins are on the west edge, and the positions are the centres of ``scan_in`` and
``scan_out``:

===============================  ==========  ======  ========  ====================================
Chains                           Clock       Flops   Pattern   Flops lie in, pins at y (um)
                                                     out
===============================  ==========  ======  ========  ====================================
0, 1, 4, 5, 8, 9, 12, 13         core_clk    1,328   true      north row of partitions, 304.9 to
                                                               305.7
2, 3, 6, 7, 10, 11, 14, 15       core_clk    1,328   true      south row of partitions, 12.7 to
                                                               13.5
16                               core_clk    1,329   inverted  west part, y 4.7 to 128.7; 81.8,
                                                               99.4
17                               fabric_clk  139     inverted  north channel, x 116 to 257; 312.9,
                                                               316.2
18                               core_clk    1,329   inverted  west part, y 128.7 to 181.0; 128.9,
                                                               158.2
19                               core_clk    1,330   true      west part, y 181.0 to 316.6; 181.3,
                                                               230.0
20                               core_clk    1,329   inverted  east part, y 4.7 to 157.8; 4.7,
                                                               107.2
21                               core_clk    1,330   true      east part, y 157.8 to 316.3; 158.8,
                                                               312.7
===============================  ==========  ======  ========  ====================================

The scan shift check shifted every chain of top-route-8 with exactly these lengths and polarities.
The lengths follow from the flop counts, and the polarities from the lengths as long as repair puts
no inverter into a chain. The check traces both on every build it runs on. The regions
and pin positions come from the stitch of each build and move with it, so the chip takes the pins
from the hand-off LEF. The west part reaches x = 135.2 um, about the middle of the first column
channel: it holds the west region and the registers of the spine, the edge channels and that column
channel up to there. A pattern takes 1,330 shifts, 13.3 us at the 100 MHz shift clock, where the
single core chain of 6,647 flops took 66.5 us (run record of the top's scan chains).

A stitch that cuts the core flops into vertical strips west to east by count, as the partition
does, cuts the west region into slivers about 7 um wide and 300 um long, and leaves one chain to
collect the registers spread over the array from x = 135 to 488 um. The top's stitch cuts in two
steps instead. The flops of one clock are split by x into a west part for half the chains, rounded
up, and an east part for the rest, so that only two chains cross the array. Each part is then cut
into bands by y, south first. The chain sizes are fixed before the cut, so that the chains of one
clock differ by one flop at most: ``ceil(6,647 / 5) = 1,330`` and ``floor(6,647 / 5) = 1,329``. Each
chain runs east through the south half of its band, in columns of 5.4 um swept up and down in turn,
and back west through the north half, so that both ends lie toward the west edge. Its ``scan_in``
and ``scan_out`` then move to the free M4 track of the west edge that is nearest its first and last
flop.

Once the clock tree is built, each chain of the top is cut again so that the flops of one clock
leaf follow each other. A hop between two leaves needs hold buffers for the skew between them.
Leaves are taken in the order in which the stitched chain first meets them, and within a leaf each
next flop is the one nearest the flop before, starting from the ``scan_in`` pin. The ports, the
output buffer and the membership of each chain stay. No chain ends on a synchronizer's first stage
(``first_stage`` of ``sync_bit``, ``u_reset_sync.stage_1_n``): the stitch and the cut after the
tree both move the last flop that is none to the end. Synthesis adds a suffix to each register's
name (``first_stage$_DFF_P_``), so the patterns that name these stages end in ``*``.

The floorplan check holds the top to these targets: every chain from its ``scan_in`` to its
``scan_out``, the chains of one clock within one flop of each other, no chain ending on a
synchronizer's first stage, and no chain longer than the partitions' longest by more than 0.5%.
The core flops do not divide into chains of exactly 1,328, and a sixth core chain would save two
shifts (0.15%) for two more pins, so the bound, 1,334 flops, leaves room for the rounding of five
chains. Four core chains (1,662 flops) or two chains run into one fail it.

The key macro model
===================

The key memory is eight ``fakeram_256x64`` macros in each partition. The macro has a typical view
only, and the timing, the power and the drop of the slice rest on it in part.

The one view is read at every corner, and the SDC of both levels derates the macro's cell delays 10%
early and late, where other cells take 5%. Every port of the partition is registered at its pin, so
no port arc of either level passes through a macro's timing arcs. The paths into and out of the
macros lie inside the partition, and only the partition's own sign-off run judges them. In route-3
the macros' inputs kept at least 14.9 ps beyond their 50 ps hold at FF, and their read paths had
657 ps to spare at SS (run record of the partition's routing).

Sign-off counts the specification's estimate of 4 mW for each accessed macro, as the partition's
locked limits give it, since the macro has no power model for an access. With all eight read during
a pass that is up to 32 mW of a partition's 46.08 mW on the workload (route-4, whole sign-off run at
aa0b828), and up to 256 mW of the slice's 382.1 mW (top-route-6). The macro's Liberty adds 1.345 pJ
for each clock edge, which gating to read and write cycles keeps near 2.7 mW a partition. Sign-off
notes the macro's timing and power as estimates.

The drop of both levels is computed from that power, so the 0.28% and 1.59% rest on the same
estimate. In the early drop run's model the top holds its 2.3% share up to about 53 mW a partition
(see `How the grid was sized`_), so a macro that draws more than its estimate eats into that margin.

The GDS merge of both levels keeps ``fakeram_256x64`` as an empty cell (run record of the
partition's routing), so the chip's own GDS merge must bring in the macro's layout. The withdrawn
``fakeram_256x128`` is named nowhere in the sources or the hand-off (see `Checks of the hand-off`_).

Hand-off
========

``make handoff`` writes the views that the chip needs into ``build/handoff/``, one folder for each
level, from the databases that sign-off judges. In release 1.2 they are the routed partition
(``9_route`` of ``build/flow/score_partition_r12``) and the top after its clock alignment
(``9_threshold`` of ``build/flow/selenge_idx_r12``); in release 1.1 (``RELEASE=1.0``) the partition
of ``build/flow/score_partition`` and the top after ECO 1 (``11_eco`` of
``build/flow/selenge_idx_eco1``). Nothing there is committed. The top's database can be named, so
that a top after an ECO is handed off by the same targets: ``HANDOFF_TOP_DIR`` and
``HANDOFF_TOP_STAGE`` (by default the top's flow folder and ``9_threshold``) give the folder and the
stage whose ``.odb``, ``.spef``, ``.v`` and ``.def`` the top's files come from, and
``HANDOFF_TOP_GDS`` its GDS (by default ``10_final.gds`` in that folder). The models' headers and
the manifest name that stage. The top's folder under ``build/handoff/`` is removed whenever another
database is named, since its copies keep the time of the files they copy.

The 1.1 GHz grade is handed off as release 1.3 with ``make GRADE=1100mhz handoff``, from
``build/flow/score_partition_1100mhz`` and ``build/flow/selenge_idx_1100mhz`` into
``build/handoff_1100mhz/``, so that its files never mix with release 1.2's. Its ``README.txt`` and
manifest name release 1.3, the grade and its ``core_clk`` period of 0.909 ns. Those of release 1.2
give 1.000 ns.

Release 1.4 is handed off with ``make RELEASE=1.4 handoff`` into ``build/handoff_r14/``: the
partition from ``build/flow/score_partition_r14`` and the top after ECO 2 from
``build/flow/selenge_idx_eco2`` (stage ``11_eco``, GDS ``12_final.gds``). Its ``README.txt`` and
manifest name release 1.4 and the period of 0.909 ns.

================================  ==========================================  ========================
File                              Contents                                    Written by
================================  ==========================================  ========================
``LEVEL.gds``                     the flow's final GDS, the top's with the    ``10_final``, the GDS
                                  partitions merged                           merge of the routed DEF
``LEVEL.lef``                     abstract: size, signal pins with their      ``views_ss``
                                  layers, supply pins, and obstructions on
                                  every layer the level uses
``LEVEL_ss.lib``, ``_tt``,        timing models at SS, TT and FF, each        ``views_ss``, ``_tt``,
``_ff``                           written in a session with that corner       ``_ff``, with a header
                                  alone                                       from
                                                                              ``scripts/handoff.py``
``LEVEL.v``                       the routed netlist                          ``9_route`` (partition),
                                                                              ``9_threshold`` (top)
``LEVEL.pg.v``                    the same with supply connections, for LVS   ``handoff_netlist``
``LEVEL.spef``                    parasitics of the routed DEF, extracted     ``9_extract``
                                  as sign-off extracts them
``LEVEL.func.sdc``, ``.shift``    the level's SDC in each mode, written out   ``sdc_func``,
                                  in plain SDC                                ``sdc_shift``
``strip_platform.sh``             the script that removes the 256x128 macro   a copy of the project's
                                  from a platform copy                        own script
``README.txt``                    the release, its ``core_clk`` period and    ``scripts/handoff.py``
                                  a list of the files
``manifest.csv``                  each file with its level, release, grade    ``scripts/handoff.py``,
                                  and ``core_clk`` period, the stage and      at every ``make handoff``
                                  log that made it, the commit and whether
                                  the tree was clean, and its sha256
================================  ==========================================  ========================

The runs behind the files:

===============  ==================================================  =================================
Level            Layout and its sign-off                             Hand-off files
===============  ==================================================  =================================
partition        r12-part-6 (hold repair on the extracted wires      ``make handoff`` in the release
                 with the HB hold cells, a final hold margin of      run of 1.2 on a fresh clone of
                 8 ps); whole sign-off run sign-off-r12-1 and the    85cf8f7, checked by ``make
                 release run of 1.2                                  handoff-check``
top              r12-top-8 (tree skew 15 ps, partitions' pins set    as above
                 to their boundary registers, HB hold cells, a
                 final hold margin of 12 ps); whole sign-off run
                 sign-off-r12-1 and the release run of 1.2
===============  ==================================================  =================================

Release 1.1 handed off the partition of route-4 (the same DEF since commit c010154) and ECO 1 on
top-route-11, from the release run of 1.1 on a fresh clone of f9cc610; ``RELEASE=1.0`` still
builds those files, byte for byte.

The manifest of each build names the commit and stage behind every file, so the release run's
manifest is the record of what the chip receives.

ASAP7's platform has one set of extraction rules, so each level has one SPEF, and the manifest says
so. The SDC files are written by a session that read the project's SDC with ``SIGNOFF_MODE`` set,
on the extracted layout at SS, so the port budgets of ``at_mean_arrival`` appear with the reference
pin picked at SS. The drivers and loads in them are those sign-off reads.

The timing models are written like the partition's views, from the SDC in the functional mode with
``SDC_NO_DRIVERS`` set. Each model begins with a comment that gives its corner, its SPEF, the
typical-only key macro and its 10% derate and the SDC mode. Their setup and hold arcs already hold
the SDC's 5% derates, while the clock-to-output arcs hold none, so whoever reads a model must derate
the cell 5% early and late, as our own SDC does at the top. The read-back below showed this: with
the derates left off the model, the partition's outputs came out 16 to 20 ps apart from the layout.

The recovered top
-----------------

Synthesis and repair may use RVT, LVT and SLVT cells, and repair after the clock tree reaches for
SLVT on the long top-level wires, so the routed top comes out with about 25% SLVT logic cells. A
last stage on the routed top swaps every SLVT cell back to its LVT twin one at a time, and keeps the
swap only while every path through the cell keeps 21 ps of setup slack at SS (the 20 ps repair
margin and a 1 ps guard), the worst hold slack is no worse, and no slew or load limit is newly
broken. The two layouts differ only in their implant layers, so nothing is placed or routed again,
and the top's files come from this stage. The stage times the layout as sign-off does, on the same
extraction and one corner a session, and at the 20 worst endpoints the flow read at most 0.23 ps
more slack than sign-off (top-timing-2, run record of the flow's timing against sign-off's), so a
guard of 1 ps is enough. The partition needs no such stage.

Checks of the hand-off
----------------------

``make readme-check`` reads the hand-off's ``README.txt`` and fails unless its release line and
``core_clk`` line name the release that the make call hands off (1.3 with ``GRADE=1100mhz``, 1.2 by
default, 1.1 with ``RELEASE=1.0``) and that release's period. Every period in ns must be that one,
the grade named must be that release's, and every release named must be that one or the release it
was made from. ``make test-readme-check`` gives it the README of another release and the real
README with only its release line changed, and sees both fail.

``make withdrawn-check`` reads the RTL of both levels, every netlist, LEF, Liberty, SDC and SPEF
of the hand-off with the cell names of both GDS files, the routed DEFs and the platform copy under
``build/platform``, and fails on any name that holds ``256x128``. It builds nothing first, so it
also serves the faults of sign-off. ``make test-withdrawn-check`` plants the name in a GDS cell and
in a netlist of a scratch copy and sees both levels fail.

``make readback-score_partition`` and ``make readback-selenge_idx`` read each level's models back
at SS, TT and FF in the functional mode, and the SS model in the shift mode, one session each
(``make readback-LEVEL-ss``, ``-tt``, ``-ff`` and ``-shift``). A wrapper puts a register on every
signal port, clocked by a clock of its own whose source latency sets its edge at the port budget of
the level's SDC in that mode (counted from the model's clock latency), and carries the SDC's
clocks, uncertainty, derates and hold exceptions, with ``scan_en`` held at 0 or, in the shift
mode, at 1. Every launching register has a D input of its own. The wrapper is timed twice, once
with the model and once with the routed netlist in place of the model, and for every port we
compare the latest and earliest time that the input register may switch, or the arrival at the
output register. For the layout's session the level's SPEF is written again at the wrapper's level,
so that each port net runs from the wrapper's register to the level's cells with its own
resistance and capacitance. Outside the level the two sessions are the same, so the difference is
the model's error. At the top the layout's session reads the partition's model of the same corner,
as the top's model was written. ``make test-readback`` scales the clock-to-output delays of one
output of each SS model by 1.1, and the read-back at SS then fails that output (by 40.8 ps in the
partition and 64.8 ps at the top). It also scales the setup arcs of ``ahb_hsel`` in the top's SS
model by 0.95, the size of the misses described below, and that input then fails by 20.8 ps. A
partition SPEF whose net of ``query_chunk[57]`` names a port that the model lacks stops the
wrapper.

A port passes when the two differ by at most 3 ps plus 2% of the arc. The 3 ps covers the wire
between a pin and its first cell. The model shows it to the driver as a pin capacitance and times
it from the pin with the SPEF's resistance, while in the layout's session the wrapper's register
drives the wire itself, whose resistance hides part of the load from it. The largest resistance
times capacitance of a port net is 1.9 ps in the partition (``query_chunk[57]``, 519 ohm and
3.6 fF) and 3.6 ps at the top (``scan_in[20]``, 714 ohm and 5.1 fF), and the two ways of timing it
differ by a fraction of that (0.54 and 0.38 ps at those ports at SS). The 2% covers the model's
tables. Between the index points that our slews fall on (20 and 40 ps) the tables bend by well
under 0.5% of the arc, the output tables are looked up at a load between two index points
(0.17 and 2.9 fF) where the delay is close to straight, and the output's driver sees the wrapper's
register in place of the 5 or 8 fF of the SDC, which its effective capacitance follows to about
1%.

Run readback-sta-1 read back the hand-off of the release run of 1.1 (the partition and the top
after ECO 1) with the wrapper of commit fcb9b9e, and gave as the largest difference of an input
(setup or hold) and of an output (clock to output):

=========  ======  ========  ======================================  ======================================
Level      Case    Compared  Input                                   Output
=========  ======  ========  ======================================  ======================================
partition  SS      870       +0.72 ps, setup of ``query_chunk[38]``  +0.58 ps, ``score_value[13]`` (bound
                             (bound 3.21)                            11.41)
partition  TT      870       +0.29 ps, setup of ``query_chunk[38]``  +0.35 ps, ``score_value[2]`` (bound
                             (bound 3.09)                            8.67)
partition  FF      870       +0.29 ps, setup of ``query_chunk[57]``  +0.37 ps, ``score_value[15]`` (bound
                             (bound 3.12)                            7.35)
partition  shift   870       as at SS                                as at SS
top        SS      1,221     -1.41 ps, setup of ``ahb_haddr[7]``     +1.46 ps, ``scan_out[8]`` (bound
                             (bound 11.26)                           21.17)
top        TT      1,221     -1.08 ps, setup of ``ahb_haddr[7]``     +0.94 ps, ``scan_out[15]`` (bound
                             (bound 8.47)                            17.53)
top        FF      1,221     -0.71 ps, setup of ``ahb_haddr[7]``     +0.95 ps, ``scan_out[14]`` (bound
                             (bound 6.92)                            14.90)
top        shift   1,221     as at SS, to 0.01 ps                    as at SS
=========  ======  ========  ======================================  ======================================

Every case passes. The shift mode changes only the clocks' periods and budgets and the value of
``scan_en``, and every arc of both models reads the same there as in the functional mode at SS, so
the functional models also serve the chip's shift timing.

Before run handoff-2 the wrapper drove every launching register from one net. The router's timer
takes registers of one clock that share a D net as one signal, and times a gate where two such
inputs meet as if both switched at once, which makes late edges later and early edges earlier. At
the top that is the address decode and read multiplexer of the register file, where ``ahb_hsel``,
``ahb_htrans[1]``, ``ahb_hready``, ``ahb_hwrite``, ``ahb_hresetn`` and ``ahb_haddr[11:2]`` meet,
and the gates where ``west_kind`` meets the other west inputs. The model is written one input at a
time, as the level's own timing sees its ports, each with its own input delay. So the read-back
failed 31 port times at SS (28 at FF), with the layout up to 25.2 ps slower in setup and 47.7 ps
faster in hold than the model, while the write data inputs, each on its own path, agreed. The model
was right: run handoff-2 read the same model of release 1.0 back within the bound once each
launching register had a D input of its own. The run record of the top's views gives the figures
by endpoint.

This has one consequence for the chip. The model cannot show inputs that switch together, so
where the chip drives two AHB-Lite control inputs from one net or from copies of one register, a
timer of that kind asks up to 25 ps more setup and 48 ps more hold at SS than the model does. Where
each comes from a register of its own, the model holds.

``make handoff-check`` builds the hand-off and runs all four checks. ``make own-checks`` runs the
withdrawn-name check (as ``handoff-withdrawn``, which builds the hand-off first) and both levels'
read-backs, and ``make test-own-checks`` runs all three tests.

Read back in OpenSTA
--------------------

The models hold the router's timing of each layout. ``READBACK_CMD="sta -no_splash -exit"`` on any
``readback-`` target reads the same wrapper, netlist, SPEF and models back in OpenSTA. In run
readback-sta-1 the partition agreed at every port at SS, TT and FF (largest 0.80 ps), and so did
the top at every port but the setup and hold of ``ahb_hwdata[5:0]``, which lay beyond the bound at
12 port times at SS, 9 at TT and 6 at FF. There OpenSTA's timing of the layout asks less of the
chip than the model does:

======  ======================  ======================  ============================
Corner  Less setup in OpenSTA   Less hold in OpenSTA    Other ports, largest
======  ======================  ======================  ============================
SS      6.2 to 7.0 ps           13.2 to 14.0 ps         4.6 ps, hold of ``west_kind``
TT      4.1 to 4.6 ps           9.5 to 10.0 ps          2.9 ps, hold of ``west_kind``
FF      3.0 to 3.4 ps           7.3 to 7.7 ps           2.2 ps, hold of ``west_kind``
======  ======================  ======================  ============================

Each of these bits reaches two pins of one gate through its input buffer (``ahb_hwdata[1]`` drives
``B2`` and ``B3`` of an ``OA332x1``). The router's timer takes two pins that carry one signal as
switching together, as they do, and OpenSTA times one pin at a time, with the other held. With
that one setting changed in the router, the two timers agree at these ports within 0.06 ps. The
model is therefore on the safe side of OpenSTA here: a chip timed in OpenSTA with the model asks up
to 7.0 ps more setup and 14.0 ps more hold of these six inputs than its flat timing of the same
layout would.

Run readback-sta-2 read the views of release 1.2 back the same way. The partition agreed at every
port at SS, TT and FF, and the top at every port but the same six bits, 12 port times at each
corner, where OpenSTA asks up to 10.9 ps less setup and 16.9 ps less hold at SS (7.6 and 11.9 ps at
TT, 5.4 and 9.0 ps at FF) than the view (run record of the read-back in OpenSTA).

Run readback-sta-3 read the views of release 1.4 (the partition of the base and the top after
ECO 2, ``make RELEASE=1.4 READBACK_CMD="sta -no_splash -exit" readback-score_partition
readback-selenge_idx``) back the same way. The partition agreed at every port at SS, TT and FF
(870 port times each). The top agreed at every port but the same six bits: 12 port times at SS and
TT and 10 at FF, where OpenSTA asks 6.7 to 9.7 ps less setup and 13.8 to 16.4 ps less hold at SS
(4.9 to 7.0 and 9.9 to 11.4 ps at TT, up to 4.8 and 8.6 ps at FF) than the view. In the shift
mode neither level compares, as before.

In the shift mode, with ``scan_en`` held at 1, OpenSTA leaves the D pins of the scan flops
unchecked, so the functional inputs have no path in the layout there and that case does not
compare in OpenSTA. The router's timer keeps those checks.

Before run readback-sta-1 the layout's session read the level's SPEF onto the block
(``read_spef -path``), where a port net has no driver. The router's timer puts such a net's
capacitance on the wrapper register's net and OpenSTA leaves it off, so in OpenSTA the register of
``scan_in[20]`` drove 0.5 fF in place of 5.6 fF and switched with a 28 ps edge in place of 80 ps,
and the read-back failed 40 port times of the top at SS (up to 21.6 ps, at the scan and west
inputs) and 35 of the partition, while the router's timer passed both. A chip timed flat in
OpenSTA that reads the top's SPEF with ``-path`` loses the port nets' capacitance the same way
(up to 5.4 fF at ``west_data[107]``) unless its own parasitics take those nets in. The run record
of the read-back in OpenSTA gives the figures.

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
