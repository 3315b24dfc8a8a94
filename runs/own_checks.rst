=====================================
Own checks on the routed slice
=====================================

These checks cover what the sign-off command leaves out. They ran on the routed partition of
route-4 and the routed top of top-route-3 (``make own-checks BUILD=build/top_backend``), both
built from the committed flow. Every item printed PASS.

Scan shift
==========

The chains are traced on the routed DEFs (``scripts/scan_chains.tcl``), which gives each chain's
length and the inversions along it: every SDFH flop inverts, as ASAP7's scan flop has QN only, and
so does any inverter that repair put into a chain. The routed netlists then shift 96 random bits
past the longest chain with ``scan_en`` at 1, in four states from an unknown start, with the kit's
cell models (its ICG model included) and a delay on flop outputs, because the zero-delay clock
trees would otherwise let a flop take its neighbour's new value.

=========  ==============  ===========  =========================
Chains     Level           Length       Pattern out
=========  ==============  ===========  =========================
0, 1       partition       1,328        true
0 to 15    top, through    1,328        true
           the partitions
16         top, core       6,647        inverted
17         top, fabric     139          inverted
=========  ==============  ===========  =========================

The partition shifts in under a second and the top with its eight partitions in about 3 s.
``make test-scan-shift`` ties one flop's scan enable low in a copy of the partition netlist, and
chains 1, 3, 5 and the rest through that flop then fail with most of their bits unknown.

Flat timing
===========

The routed top's netlist and SPEF were read with the partition's netlist under each of the eight
instances and its SPEF read with the instance path, one corner and mode a session
(``scripts/flat_timing.tcl``, about 12 s each):

=======  ======  =============  =============
Mode     Corner  Worst setup    Worst hold
=======  ======  =============  =============
func     SS      +25.0 ps       +27.7 ps
func     FF      +264.9 ps      +9.1 ps
shift    SS      +6,593.5 ps    +27.7 ps
shift    FF      +6,857.9 ps    +9.1 ps
=======  ======  =============  =============

The worst setup path in every run ends at the core reset's first synchronizer stage, on the pin's
bound of one core period. The worst hold paths are the top's own (``u_query_buffer`` at FF), so no
boundary path between the top and a partition is worse than the top's. ``make test-flat-timing``
sets the core clock to 600 ps in a copy of the SDC, and flat setup then fails at -363.0 ps.

The runs above judged every path. A flat session counts the port budgets from the mean clock
arrival at all of the slice's registers, three quarters of them inside the partitions, and not at
the top's own. On the routed layouts of grade-route-1 this put the reference pin 11.3 ps earlier at
FF, and the hold of ``west_data[206]`` into ``u_west_port.beat_data[206]`` read -1.9 ps flat
against +9.4 ps in the top alone, with the same data path and capture clock. The check now judges
the paths from register and key macro clock pins to every endpoint but a top-level port, and prints
the worst port paths as SKIP lines for the top's own timing and sign-off. The script before this
change printed the worst slack with the worst endpoint of the first path group, which was not
always that of the worst path. On grade-route-1 the +20.8 ps of flat setup was at
``u_west_port.west_query_credit`` from ``west_last``, not at the core reset's synchronizer.

The check on grade-route-1's layouts (partition at 9_route, top at 9_threshold, about 20 s a
session at 4 threads) judges 60,498 endpoints for setup and 60,414 for hold. Of these, 47,000 are in
the partitions (4,736 of them pins of the key macros) and the rest in the top.

=======  ======  =============  =============  ==================  ==================
Mode     Corner  Judged setup   Judged hold    Port setup          Port hold
                                               (not judged)        (not judged)
=======  ======  =============  =============  ==================  ==================
func     SS      +21.0 ps       +21.5 ps       +20.8 ps            +38.2 ps
func     FF      +394.6 ps      +7.5 ps        +195.8 ps           -1.9 ps
shift    SS      +8,839.3 ps    +21.5 ps       +6,605.1 ps         +38.2 ps
shift    FF      +9,212.9 ps    +7.5 ps        +6,872.0 ps         -1.9 ps
=======  ======  =============  =============  ==================  ==================

The worst judged setup path is in the top's merger (``u_topk_merger.buffer_data[6][10]`` at SS).
The worst judged hold is at a key macro's write data at FF (``u_partition_5``, ``wd_in[3]`` from
``hold_data[67]``) and in partition 4's dot product at SS. Across the partitions' pins the worst
paths are +39.6 ps setup into partition 7 at SS and +30.3 ps hold out of partition 4 at FF.

``make test-flat-timing`` now spoils two copies of the grade's SDC. The 600 ps core clock fails
flat setup at -278.7 ps, and a minimum delay of 100 ps through the partitions' ``refill_data``
pins fails flat hold at FF at -50.4 ps, at ``u_partition_1/data[112]`` from the top's refill
router. A path that is neither judged nor a port path (one that starts at a clock port, say) fails
the check only when it is the worst path of its session.

Not done
========

The four-state check of the control outputs after reset (design review R11), the check of the
targets that sign-off does not measure and the port clocks check were written after these two, and
their sections follow.

Control outputs after reset
===========================

Design review R11 asks that no control output of the slice is unknown once reset has been
applied. ``make reset-x-check`` runs the slice RTL in the simulator in four states, with the kit's
clock gate model and the platform's ``fakeram_256x64`` model, so every flop starts unknown. Both
resets are applied at time 0, and from the 8th core cycle and the 4th fabric cycle on
``west_ready``, ``west_query_credit``, ``east_valid`` and ``east_last`` are sampled every core
cycle and ``ahb_hreadyout`` and ``ahb_hresp`` every fabric cycle. The traffic is a full refill and
a swap query, a core reset of 12 cycles at about row 60 of that pass (core cycle 2,334), then a
second refill and swap query, with register reads (ID, STATUS and an unmapped word) throughout.
The bench also requires exactly one list, from the second pass, since the first is abandoned.

=====  ===================  =====================  =====  ========
Seed   Core cycles checked  Fabric cycles checked  Lists  Unknowns
=====  ===================  =====================  =====  ========
1      4,953                1,981                  1      0
2      4,953                1,981                  1      0
=====  ===================  =====================  =====  ========

A run takes about 0.5 s. ``make test-reset-x-check`` removes the reset of ``east_valid`` and
``east_last`` in a copy of the east port and runs the bench on it: ``east_valid`` is unknown from
the first sampled cycle, and 9,905 samples fail.

Targets
=======

``make targets-check`` (``scripts/check_targets.py``, about 6 s) reads the routed DEFs and netlists
of route-4 and top-route-3. The threshold share counts logic cells only (fill, decap and taps
left out) on the DEF, and must agree with the netlist. Channels are measured between the
partitions' placed outlines and, for the outer channels, to the top's core edge.

=========================  =====================================  ============  ======
Item                       Measured                               Target        Result
=========================  =====================================  ============  ======
SLVT share, partition      5.2% (978 of 18,767)                   at most 28%   PASS
SLVT share, top            40.4% (14,626 of 36,162)               at most 28%   FAIL
Partition outline          108.27 x 140.13 um, 1:1.294            1:1.3 +-10%   PASS
Partition utilization      57.6% (94.2% with fill and decap)      reported
Column channels            10.002 um, all six                     at most 12    PASS
Spine                      12.000 um                              at most 12    PASS
Outer channels             north 12.180 um, south 12.000 um       at most 12    FAIL
Pin sides, top             638 signal pins on their edges         as planned    PASS
Signal layers              partition M6, top M7                   M6, M7        PASS
M8 and M9                  VDD and VSS only                       supply only   PASS
``fakeram_256x128``        none in 12 netlists and DEFs           none          PASS
=========================  =====================================  ============  ======

The top's SLVT share has grown since placement (19.5% at top-4) with repair after the clock tree
and routing. Grouped by instance name, 7,804 of its SLVT cells come from repair (``rebuffer``,
``load_slew``, ``remap``, ``max_length``), 5,464 from synthesis, 695 are clock buffers and 353
port buffers. Counted over every placed cell, fill and decap included, the share is 28.2%, so it
misses either way. The routing record's 23.4% was counted otherwise and is not repeated here.

The north outer channel is 0.18 um too wide because the die height of 318.6 um was derived from
a partition of 140.1 um, and the routed partition is 140.13 um. The south row and the spine sit
at exactly 12 um, so the remainder falls to the north channel. The row pitch of 0.27 um leaves
no height that gives 12.00 um for all three.

Both misses stand in ``signoff/pending``. ``make test-targets-check`` spoils three inputs at once
(``west_valid`` moved to the east edge of a copy of the top DEF, one partition wire lifted from
M4 to M7, one key macro renamed to ``fakeram_256x128`` in a copy of the partition netlist), and
``pin_sides``, ``signal_layers/score_partition`` and ``withdrawn_macro`` each fail.

The placed partition's floorplan items (macros, pins, keepout, chains) stay with
``make check-floorplan``, which passed on route-4's placement. On the routed DEF its utilization
item counts fill and decap and reads 94.2%, so the routed figure above is taken here instead.

The partition's starting utilization was added to the check later. It is read from the floorplan's
utilization report, whose core must be the routed DEF's, and is held to 54% within 0.2 points
(integration notes, section Floorplans). On route-4, rebuilt at commit 1f4261e with the same DEF::

    PASS partition_utilization: starting 53.97% (2283.8 um2 of cells and 5617.9 um2 of macros
    of the synthesized netlist over the 106.110 x 137.970 um core; 54% within 0.2 points);
    placed 57.6% after routing (cells, taps and macros), 94.2% with fill and decap

``make test-targets-check`` now spoils a fourth input, a copy of that report with a quarter more
cell area, and ``partition_utilization`` fails at 57.87%. A missing report, a line that is not a
name and a number, and a report whose core is not the routed one each failed the item in a run by
hand.

The recovered top
=================

The top was rebuilt at commit 9e693ae from a clean build folder (run top-route-4) and passed
through the threshold recovery stage, which swaps SLVT cells with setup slack to spare back to
LVT. ``make -k own-checks`` on that build and the partition's route-4 passed every item in about
a minute: all 20 chains shift at their traced lengths and polarity, no control output is unknown
after reset, and the targets hold.

=========================  ===========================  ==========================
Item                       top-route-3                  top-route-4, recovered
=========================  ===========================  ==========================
SLVT share, top            40.4% (14,626 of 36,162)     2.3% (859 of 37,759)
North outer channel        12.18 um                     11.91 um
Flat setup, func, SS       +25.0 ps                     +25.0 ps
Flat hold, func and shift  -18.0 ps at FF               +12.1 ps at FF, +23.5 at SS
=========================  ===========================  ==========================

The flat setup path is the reset synchronizer's first stage, from ``core_rst_n``, at both runs.
The worst flat hold at FF is now a scan input inside ``u_partition_2``
(``u_key_store.address[1]``), and the miss at ``u_west_port.beat_data[60]`` of top-route-3 is
gone. That miss was not traced to its cause before the rebuild.

Port clocks
===========

The port budgets of both levels count from the mean clock arrival at the level's registers, and
the top balances its tree against the partitions' pins plus the latency that the partition's view
gives. ``make port-clocks`` (``scripts/check_port_clocks.tcl``, about 7 s for all four sessions)
checks both at SS, with propagated clocks on the extracted wires, one session per level and mode.
It takes every flop that captures from a port or launches to one with no register between, and
its clock arrival midway between early and late, as the budgets do. It read the routed partition
and the recovered top (``9_threshold``) in ``build/flow`` with the flow and check of commit
1cc7396. Every item printed PASS.

Bounds
------

The top's share of a boundary wire counts about 30 ps of skew between the top's register and the
partition's (integration notes, section Constraints, Partition). We give 10 ps of it to the partition,
whose port registers must lie within 10 ps of the view's latency, and the other 20 ps to the top,
where each top register must lie within 20 ps of its partition's clock pin arrival plus that
latency. The top's own port registers, and the partitions as sinks, are held to the tree's skew
target of 40 ps (``CLOCK_MAX_SKEW``): against the level's mean, which the budgets count from, and
between any two port sinks of one clock.

Partition
---------

The partition is timed without its driving cells, as its views are written, so its clock edge is
ideal and the view's arcs are read at zero slew. The view's ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs (151.4 and 181.3 ps) are the mean early and late arrival over its
2,656 flops (151.8 and 181.7 ps on the layout), so their midpoint of 166.3 ps stands for the mean
of 166.8 ps that the budgets count from.

=================  =====  =========  =========  =========  =========  ============
Ports              Flops  Mean (ps)  Min (ps)   Max (ps)   Spread     Furthest
                                                           (ps)       from view
=================  =====  =========  =========  =========  =========  ============
query, reset       275    166.0      162.8      172.9      10.1       +6.5
refill             139    169.3      165.8      172.4      6.6        +6.1
score              17     165.1      164.8      166.5      1.7        -1.6
scan (shift mode)  4      168.4      162.1      172.3      10.1       +5.9
=================  =====  =========  =========  =========  =========  ============

Top
---

A partition's clock pin is reached at 353 to 358 ps with a slew of 21 to 34 ps, at which the view
adds 174 to 178 ps, so the eight partitions stand at 531.1 to 534.5 ps. The level's means are
538.3 ps for ``core_clk`` and 181.3 ps for ``fabric_clk``.

=================  ==========  =====  =========  =========  =========  ======  ==========  ==========
Ports              Clock       Flops  Mean (ps)  Min (ps)   Max (ps)   Spread  Worst       Furthest
                                                                       (ps)    against a   from level
                                                                               partition   mean
=================  ==========  =====  =========  =========  =========  ======  ==========  ==========
query, reset       core_clk    282    538.1      533.3      550.9      17.6    +18.6       +12.5
refill             core_clk    284    533.8      524.4      545.3      20.9    +14.0       -14.0
score              core_clk    136    533.2      526.3      541.6      15.3    +9.5        -12.0
west               core_clk    299    539.9      534.4      549.1      14.8                +10.8
east               core_clk    250    538.5      536.6      541.4      4.9                 +3.1
ahb                fabric_clk  113    182.0      174.4      187.3      12.9                -6.8
scan 16 (shift)    core_clk    2      525.7      524.7      526.7      2.0                 -13.6
scan 17 (shift)    fabric_clk  2      183.9      181.3      186.5      5.2                 +5.2
=================  ==========  =====  =========  =========  =========  ======  ==========  ==========

The core clock's 1,259 port sinks, the partitions included, span 26.5 ps, and the fabric clock's
12.9 ps. The closest item is the query boundary at +18.6 ps of 20: ``partition_reset_n[4]``, which
drives the reset of ``u_partition_4``, is the latest port register of the top at 550.9 ps. The
scan chains 0 to 15 run from the top's pins to the partitions with no top register, so in the
shift mode the partitions are judged against the level's mean only. On the top before threshold
recovery (``9_route``) every item passed as well, with the same worst boundary and a spread of
27.7 ps.

Clock gates whose enable comes from a port are no sinks of the tree and are left out, as they are
from the budgets' mean: the eight input gates of ``u_score_collect`` behind the partitions'
``score_valid``, and one gate each in the west port and the register synchronizer. The log lists
them. The key macros are left out of the partition's mean in the same way.

The check runs in the layout tool's timer, as the flat timing does. In OpenSTA 3.1.0 the rising
clock edge does not pass the kit's ICG cells while ``scan_en`` is held at 1 (their fall arcs from
CLK to GCLK carry conditions and the rise arc has none), so 2,480 of the partition's 2,664
registers had no rising clock arrival there in the shift mode.

``make test-port-clocks`` adds 50 ps to every value of both latency arcs in a copy of the view and
runs the functional sessions on it. All three partition items fail (the query flops sit -53.6 ps
from the view), and on the top all three boundary items, the three partition groups' means and
the core clock's spread fail (the worst query pair at -51.2 ps).

Only the SS corner was read. The split of the 30 ps between the partition and the top is our
choice, and the figures of other corners and of a rebuilt view were not checked.
