==============================================
Release 1.1, power and cells by unit and kind
==============================================

Release 1.1 draws 381.8 mW on the workload at TT: eight partitions at 46.08 mW each (368.6 mW) and
13.2 mW of the top's own cells. In a partition, 38.2 mW is the key macros (32.0 mW of it the
specification's estimate of 4 mW for each accessed macro, 6.2 mW their Liberty power). The other
cells draw 7.9 mW, most of it in ``u_dot_product`` (4.9 mW), the port registers with their buffers
(1.3 mW) and ``u_key_store`` (0.9 mW besides its macros). Half of the top's own power, 6.8 mW, is
repair buffers, most of them repeaters on the wires from ``u_refill_router`` and
``u_query_broadcast`` to the partitions. The clock tree and its gates take 2.6 mW and the registers
2.7 mW. By cell count the slice holds 183,267 placed cells (8 x 18,767 + 33,131). At the top 10,094
of its 33,131 placed cells are repeaters, while in the partition 69% are synthesis logic. No
endpoint that a hold buffer serves ends less than 12.7 ps above its hold need at FF. Most of the
top's 1,705 hold buffers (1,199) sit behind the west inputs, whose registers end 30 to 40 ps above
it.

``make breakdown`` (``make/breakdown.mk``) wrote every table below from release 1.1's routed
partition (``9_route``) and the ECO's top (``11_eco``), and from the whole sign-off runs of both on
the same layouts. Those runs ended in ``SIGNOFF PASS``, with figures equal to the release run's,
and the ECO GDS has the release's SHA-256 (dc6513e0...). Run breakdown-1 in ``runs/runs.csv``.

Method
======

Power
-----

Sign-off's power check writes the power of every leaf instance to ``power/instances.tsv`` in its run
folder, and the breakdown reads that table. As ``power.tcl`` and ``power.log`` beside it show, the
check is an OpenROAD session on sign-off's own copy of the final database. It reads the TT Liberty
of the three thresholds from the platform, its own version of the key macro's Liberty (and at the
top its version of the partition's TT view) and sign-off's TT extraction (``parasitics/TT.spef``).
It sets the loads of ``ports.sdc`` and the activity of every pin from the bench's ``test=workload``
run in Verilator (``activity/activity.tcl``, 73,459 pins at the partition and 125,131 at the top,
100% annotated). Glitches are not counted, since the run has no cell delays.

The table holds the cells' own power only. Sign-off adds ``power.macro_mw`` for each instance of a
macro that has one (4 mW for ``fakeram_256x64``, from the partition's locked limits), and for each
hardened block the power of its own run (46.077 mW for each partition, whose view rows are zero).
The breakdown adds the same and fails unless the sum equals ``power_mw`` within 0.0005 mW. It also
fails unless the table's internal, switching and leakage sums, the macros, and sign-off's clock,
sequential and combinational shares come out as sign-off's figures say. All eight key macros are
accessed on the workload: each macro has pins that toggle in the activity file.

Kinds of cell
-------------

Synthesis flattens each level, so only registers, clock gates and macros keep their RTL names. Its
logic cells are ``_N_``. The cells that layout adds have flat names that tell the step that made
them. We matched each prefix with the repair counts in the stage logs (the ECO stage's repair
added 7 buffers for limits and 3 for setup, and the routed DEF gained 7 ``load_slewN`` and 3
``rebufferN`` cells) and compared the placed, routed and ECO DEFs:

=============================  ===============================================  ==================================
Name                           Made by                                          Kind
=============================  ===============================================  ==================================
``_N_``                        synthesis                                        synthesis logic
``rebufferN``                  global placement's timing-driven repair_design   repeaters from global placement
``rebufferN`` (later)          repair_timing's inserted buffers                 setup repair buffers
``remapN``                     repair_timing's rebuilt cones                    logic rebuilt by setup repair
``load_slewN``,                repair_design (detailed placement, clock tree,   repeaters from later repair
``max_lengthN``                global route, ECO)
register name + ``_N``         repair_design's copies of tie cells              tie cell copies
``holdN``                      repair_timing -hold                              hold buffers
``inputN``, ``outputN``        buffer_ports                                     port buffers
``clkbuf_*``                   the tree builder                                 clock tree buffers
``clock_tap_*``                the top's clock tree script                      clock taps on the spine
gate name + area               the top's clock tree script (copies of a gate)   clock gate copies by area
``scan_out_buffer_N``          scan stitching                                   scan output buffers
``eco1_cell_N``                ECO 1                                            ECO logic
``TAP_TAPCELL_ROW_*``          tap insertion                                    taps
``PHY_EDGE_ROW_*``             tap insertion, row ends                          row end cells
``FILLER_*``                   filler insertion                                 fillers, decap cells (by master)
=============================  ===============================================  ==================================

The number in these names counts up across the stages, and no name is given twice: in the top's
placed, routed and ECO DEFs, the new ``rebufferN``, ``holdN`` and ``load_slewN`` cells of each stage
all carry numbers above every number of the stage before. A ``rebufferN`` cell is therefore global
placement's when the placed DEF (``5_stitch.def``) holds its name, and setup repair's otherwise. The
ECO's folder holds no placement, so the top takes that of release 1.0's layout, which the ECO
started from. Buffers and inverters behind the ``scan_en`` port, whatever their name, are the scan
enable tree. Every load of that tree is a register's or a clock gate's SE pin, a partition's
``scan_en`` or another buffer of the tree (151 buffers at the partition, 902 at the top). A cell of
any other name fails the breakdown.

Units
-----

Registers, clock gates and macros take the unit that begins their name (``u_key_store.*``), and
those outside every unit count as the level's own (``score_partition`` holds its port registers and
``u_query_gate``, ``selenge_idx`` its reset registers). A gate copy takes the unit that begins its
name. Every other cell takes the one unit whose registers, gates or macros its outputs reach
through unnamed cells. Where they reach several, it takes the one unit that drives it. Where that
fails too it counts under *several units*, or *no unit* when it reaches only ports and partitions.
The upper levels of the clock trees and of the scan enable tree land in *several units*. Logic
counts for the unit whose registers it computes, also where it reads another unit's registers.

Placed cells
------------

The same kinds, counted on the routed database. Sign-off's ``placed_cells`` leaves out macros,
partitions, taps, row ends, fillers and decap cells, and the breakdown fails unless its kinds add
up to that figure.

Hold buffers
------------

``scripts/hold_classes.tcl`` follows each hold buffer forward, through buffers and logic, to the
endpoints behind it, and classes them (run record of the top's hold buffers). It now also knows the
partition's key macros, and with ``HOLD_CORNER`` it opens the routed stage as
``flow/route_timing.tcl`` does: FF Liberty (with the partition's FF view at the top), the stage's
SPEF from ``flow/extract.tcl``, and the SDC read after the SPEF, in one mode a session. It then
writes each served endpoint's worst hold slack. The breakdown runs it in the modes ``func`` and
``shift`` and takes each endpoint's worse slack. A buffer counts in the bin of the tightest endpoint
it serves, and in the class of the first endpoint it reaches, as before. The breakdown fails unless
both modes list the same buffers and endpoints, every slack is a number, every endpoint has a
hold check and every hold buffer of the database is timed.

Commands
========

With ``BUILD`` at the build folder of the sign-off runs, on two threads::

    make BUILD=... THREADS=2 BREAKDOWN_OUT=... breakdown         15 seconds
    make BUILD=... THREADS=2 BREAKDOWN_OUT=... test-breakdown    40 seconds

The stage folders, stages and sign-off runs are variables (``BREAKDOWN_PARTITION_DIR``,
``BREAKDOWN_PARTITION_STAGE``, ``BREAKDOWN_PARTITION_SIGNOFF``, and the same with ``TOP``), so
the next release's layouts are read by, for example::

    make breakdown BREAKDOWN_PARTITION_DIR=build/flow/score_partition_r12 \
        BREAKDOWN_PARTITION_SIGNOFF=build/signoff/score_partition_r12

Each level writes ``power.rst``, ``placed.rst`` and ``hold.rst`` under
``$(BREAKDOWN_OUT)/LEVEL``, with ``kinds.tsv``, which gives every instance its kind and unit.

score_partition
===============

Power by kind (mW). Taps, row ends, fillers and decap cells, 37,480 cells, draw 0.000 mW.

===============================  ======  ========  =========  =======  ======  =====
kind                             cells   internal  switching  leakage  total   %
===============================  ======  ========  =========  =======  ======  =====
synthesis logic                  13,003     1.174      1.869    0.008   3.050    6.6
registers                         2,656     2.225      0.418    0.003   2.647    5.7
clock gates                          28     0.065      0.070    0.001   0.137    0.3
clock tree buffers                  124     0.307      0.577    0.000   0.884    1.9
hold buffers                      1,540     0.241      0.072    0.000   0.313    0.7
repeaters from global placement     786     0.101      0.572    0.001   0.675    1.5
tie cell copies                      53     0.000      0.000    0.000   0.000    0.0
port buffers                        424     0.072      0.113    0.001   0.187    0.4
scan enable buffers                 151     0.000      0.000    0.000   0.000    0.0
scan output buffers                   2     0.000      0.000    0.000   0.000    0.0
key macros                            8     5.085      0.067    1.031   6.183   13.4
key macro estimate (8 x 4 mW)                                          32.000   69.4
total                            56,255     9.271      3.759    1.046  46.077  100.0
===============================  ======  ========  =========  =======  ======  =====

The kinds add up to 46.0766 mW, sign-off's ``power_mw``. The clock tree and gates come to sign-off's
``clock_power_mw`` (1.0209 mW), the registers to ``sequential_power_mw`` (2.6468 mW), and the rest
of the logic to ``combinational_power_mw`` (4.2262 mW).

Power by unit, from sign-off's table (mW), the macro estimate apart. The columns are clock tree
buffers, clock gates, registers, combinational logic, hold buffers, repair, port buffers, scan
buffers and the macros' Liberty power.

=====================  ======  =====  =====  =====  =====  =====  ======  =====  =====  ======  ======
unit                   cells   clock  gates  regs   logic  hold   repair  ports  scan   macros  total
=====================  ======  =====  =====  =====  =====  =====  ======  =====  =====  ======  ======
u_key_store             1,899  0.070  0.066  0.264  0.419  0.043   0.007  0.000  0.000   6.183   7.052
u_dot_product          10,137  0.365  0.030  1.422  2.480  0.015   0.593  0.000  0.000   0.000   4.906
u_score_unit            4,573  0.077  0.023  0.231  0.130  0.003   0.028  0.004  0.000   0.000   0.495
u_partition_control        86  0.000  0.000  0.049  0.017  0.001   0.046  0.000  0.000   0.000   0.112
u_query_gate                3  0.007  0.018  0.000  0.000  0.000   0.000  0.000  0.000   0.000   0.025
score_partition (own)   1,961  0.161  0.000  0.682  0.000  0.253   0.000  0.184  0.000   0.000   1.280
several units             116  0.203  0.000  0.000  0.004  0.000   0.000  0.000  0.000   0.000   0.207
physical cells         37,480  0.000  0.000  0.000  0.000  0.000   0.000  0.000  0.000   0.000   0.000
total                  56,255  0.884  0.137  2.647  3.050  0.313   0.675  0.187  0.000   6.183  14.077
=====================  ======  =====  =====  =====  =====  =====  ======  =====  =====  ======  ======

Placed cells:

===============================  ======  ===========
kind                             cells   % of placed
===============================  ======  ===========
synthesis logic                  13,003         69.3
registers                         2,656         14.2
clock gates                          28          0.1
clock tree buffers                  124          0.7
hold buffers                      1,540          8.2
repeaters from global placement     786          4.2
tie cell copies                      53          0.3
port buffers                        424          2.3
scan enable buffers                 151          0.8
scan output buffers                   2          0.0
placed cells                     18,767        100.0
key macros (not counted)              8
taps (not counted)                  388
row end cells (not counted)       1,660
fillers (not counted)            12,699
decap cells (not counted)        22,733
===============================  ======  ===========

Synthesis made 15,711 cells, and 15,687 cells of synthesis's names stand in the layout. Repair
rebuilt or removed the rest.

Hold buffers by the hold slack at FF of the endpoints they serve, the worse of ``func`` and
``shift``:

===============  =========  ============
hold slack (ps)  endpoints  hold buffers
===============  =========  ============
below 0                  0             0
0 to 5                   0             0
5 to 10                  0             0
10 to 20                73           139
20 to 30               642         1,164
30 to 40               154           205
above 40                56            32
total                  925         1,540
===============  =========  ============

=======================================  =======  ======  =======  ========  ========  ========  ========  =====
class                                    below 0  0 to 5  5 to 10  10 to 20  20 to 30  30 to 40  above 40  total
=======================================  =======  ======  =======  ========  ========  ========  ========  =====
input ports                                    0       0        0       114       845        91         3  1,053
scan, between clock leaves                     0       0        0        24       180        28         0    232
key macro inputs                               0       0        0         0        81        74        29    184
register through logic, u_key_store            0       0        0         0        24        12         0     36
scan, within a clock leaf                      0       0        0         0        27         0         0     27
scan, from a scan_in port                      0       0        0         0         6         0         0      6
register through logic, score_partition        0       0        0         1         0         0         0      1
register through logic, u_score_unit           0       0        0         0         1         0         0      1
total                                          0       0        0       139     1,164       205        32  1,540
=======================================  =======  ======  =======  ========  ========  ========  ========  =====

selenge_idx after ECO 1
=======================

Power by kind (mW). Taps, row ends, fillers and decap cells, 123,157 cells, draw 0.000 mW, and so
do the partitions' rows of the table (their views carry no power).

===========================================  =======  ========  =========  =======  =======  =====
kind                                         cells    internal  switching  leakage  total    %
===========================================  =======  ========  =========  =======  =======  =====
synthesis logic                               11,571     0.222      0.269    0.005    0.497    0.1
ECO logic                                         10     0.000      0.000    0.000    0.000    0.0
registers                                      6,786     2.498      0.190    0.006    2.694    0.7
clock gates                                       39     0.054      0.043    0.001    0.098    0.0
clock gate copies by area                        106     0.114      0.078    0.001    0.192    0.1
clock tree buffers                               560     0.892      1.276    0.002    2.170    0.6
clock taps on the spine                            6     0.042      0.056    0.000    0.098    0.0
hold buffers                                   1,705     0.399      0.098    0.000    0.497    0.1
repeaters from global placement                3,628     0.648      1.948    0.004    2.600    0.7
repeaters from later repair                    6,466     0.992      3.025    0.006    4.023    1.1
tie cell copies                                   14     0.000      0.000    0.000    0.000    0.0
setup repair buffers                             377     0.046      0.126    0.001    0.172    0.0
logic rebuilt by setup repair                    398     0.005      0.008    0.001    0.013    0.0
port buffers                                     560     0.060      0.054    0.000    0.115    0.0
scan enable buffers                              902     0.000      0.000    0.005    0.005    0.0
scan output buffers                                3     0.000      0.000    0.000    0.001    0.0
partitions at their own run (8 x 46.077 mW)                                         368.613   96.5
total                                        156,296     5.973      7.172    0.031  381.789  100.0
===========================================  =======  ========  =========  =======  =======  =====

The kinds add up to 381.7890 mW, sign-off's ``power_mw``. The clock share is 2.5583 mW, the
sequential share 2.6942 mW and the combinational share 7.9234 mW, as sign-off states. The
repeaters that repair_design added after placement are the largest kind of the top's own: 6,466
cells drawing 4.0 mW, most of them from the repair on the global routes, which inserted 6,987
buffers.

Power by unit, from sign-off's table (mW), the partitions apart (156,288 cells without them):

=================  =======  =====  =====  =====  =====  =====  ======  =====  =====  ======
unit               cells    clock  gates  regs   logic  hold   repair  ports  scan   total
=================  =======  =====  =====  =====  =====  =====  ======  =====  =====  ======
u_refill_router      5,648  0.265  0.109  0.825  0.156  0.005   2.761  0.001  0.000   4.123
u_query_broadcast    3,720  0.130  0.030  0.422  0.118  0.001   3.207  0.000  0.000   3.907
u_west_port          2,476  0.073  0.021  0.407  0.004  0.488   0.326  0.110  0.000   1.430
u_topk_merger        9,855  0.157  0.019  0.336  0.080  0.000   0.058  0.000  0.000   0.649
u_batch_sorter       4,158  0.093  0.029  0.181  0.104  0.000   0.239  0.000  0.000   0.647
u_query_buffer       2,913  0.150  0.027  0.239  0.009  0.002   0.071  0.000  0.000   0.499
u_score_collect      1,078  0.144  0.049  0.126  0.018  0.001   0.139  0.000  0.000   0.477
u_register_sync        760  0.038  0.005  0.067  0.001  0.000   0.005  0.000  0.000   0.117
u_pass_control         154  0.000  0.000  0.042  0.003  0.000   0.001  0.000  0.000   0.047
u_ahb_regs             292  0.010  0.000  0.021  0.001  0.000   0.000  0.004  0.000   0.035
u_east_port          1,148  0.011  0.001  0.007  0.002  0.000   0.001  0.000  0.000   0.023
u_reset_sync            16  0.004  0.000  0.002  0.000  0.000   0.002  0.000  0.000   0.008
selenge_idx (own)       79  0.023  0.000  0.019  0.000  0.000   0.000  0.000  0.000   0.043
several units          682  1.151  0.000  0.000  0.000  0.000   0.000  0.000  0.004   1.154
no unit                152  0.018  0.000  0.000  0.000  0.000   0.000  0.000  0.000   0.019
physical cells     123,157  0.000  0.000  0.000  0.000  0.000   0.000  0.000  0.000   0.000
total              156,288  2.269  0.290  2.694  0.497  0.497   6.809  0.115  0.005  13.176
=================  =======  =====  =====  =====  =====  =====  ======  =====  =====  ======

``u_refill_router`` and ``u_query_broadcast`` each spend about 3 mW on repeaters that carry their
buses to the eight partitions. ``u_west_port`` holds most of the hold buffers' power (0.49 mW), on
the input paths behind the west ports. The 1.15 mW under *several units* is the shared part of the
clock tree.

Placed cells:

===============================  ======  ===========
kind                             cells   % of placed
===============================  ======  ===========
synthesis logic                  11,571         34.9
ECO logic                            10          0.0
registers                         6,786         20.5
clock gates                          39          0.1
clock gate copies by area           106          0.3
clock tree buffers                  560          1.7
clock taps on the spine               6          0.0
hold buffers                      1,705          5.1
repeaters from global placement   3,628         11.0
repeaters from later repair       6,466         19.5
tie cell copies                      14          0.0
setup repair buffers                377          1.1
logic rebuilt by setup repair       398          1.2
port buffers                        560          1.7
scan enable buffers                 902          2.7
scan output buffers                   3          0.0
placed cells                     33,131        100.0
partitions (not counted)              8
taps (not counted)                1,080
row end cells (not counted)      10,894
fillers (not counted)            22,613
decap cells (not counted)        88,570
===============================  ======  ===========

The ECO's synthesis made 18,553 cells. The layout keeps release 1.0's netlist with the ECO's
edits, and 18,396 cells of synthesis's names stand in it.

Hold buffers by the hold slack at FF of the endpoints they serve, the worse of ``func`` and
``shift``:

===============  =========  ============
hold slack (ps)  endpoints  hold buffers
===============  =========  ============
below 0                  0             0
0 to 5                   0             0
5 to 10                  0             0
10 to 20                15            15
20 to 30               315           365
30 to 40               291         1,284
above 40                20            41
total                  641         1,705
===============  =========  ============

=======================================  =======  ======  =======  ========  ========  ========  ========  =====
class                                    below 0  0 to 5  5 to 10  10 to 20  20 to 30  30 to 40  above 40  total
=======================================  =======  ======  =======  ========  ========  ========  ========  =====
input ports                                    0       0        0         0        55     1,199        22  1,276
register copy, u_query_buffer                  0       0        0         1       188        21         2    212
scan, between clock leaves                     0       0        0        14        94        39         8    155
scan, from a scan_in port                      0       0        0         0         3        17         0     20
scan, within a clock leaf                      0       0        0         0        12         3         2     17
register through logic, u_score_collect        0       0        0         0         1         1         6      8
register file                                  0       0        0         0         7         0         0      7
register through logic, u_topk_merger          0       0        0         0         4         0         0      4
register through logic, u_refill_router        0       0        0         0         0         2         0      2
crossings and synchronizers                    0       0        0         0         0         2         0      2
register through logic, u_batch_sorter         0       0        0         0         1         0         0      1
register copy, u_refill_router                 0       0        0         0         0         0         1      1
total                                          0       0        0        15       365     1,284        41  1,705
=======================================  =======  ======  =======  ========  ========  ========  ========  =====

The class counts equal those of run hold-3 (run record of the top's hold buffers). The input
port class keeps 1,199 of its 1,276 buffers before endpoints that end 30 to 40 ps above their need,
against a hold margin of 10 ps.

Checks of the breakdown
=======================

``make test-breakdown`` runs the partition's breakdown on sign-off's own run, which passes. Then
each case below spoils one input and must fail with its item:

=====================================================  ===========================
Spoiled input                                          Item that failed
=====================================================  ===========================
``instances.tsv`` cut in the middle of a row           ``FAIL power/table``
``instances.tsv`` cut after 1,000 whole rows            ``FAIL power/instances``
a row's ``total_w`` is ``n/a``                         ``FAIL power/table``
``power_mw`` 1 mW higher in ``report.json``            ``FAIL power/total``
``placed_cells`` one higher in ``report.json``         ``FAIL placed/total``
a hold buffer renamed ``mystery_cell``                 ``FAIL kinds/names``
the shift mode's hold table without its last ten rows  ``FAIL hold/endpoints``
one hold buffer missing from both modes' tables        ``FAIL hold/buffers``
a hold slack that is ``x``                             ``FAIL hold/endpoints``
=====================================================  ===========================

All nine failed as expected. A missing input file, or a failure of either session of the router's
command, also
fails the level.

Not covered
===========

- The breakdown reads sign-off's power. It does not compute any of its own, so the workload, the
  TT corner and the absence of glitch power are sign-off's. The macro estimate counts for every
  instance, as sign-off adds it, whether or not the macro is accessed. On this workload all eight
  are accessed.
- At the top each partition counts with its own run's 46.08 mW. The top's activity at the
  partitions' ports is not carried into them, and the slice was not timed or powered flat.
- The units of flat cells come from connectivity, not from synthesis, so logic shared by units is
  counted for the one whose registers it feeds. 116 partition cells and 682 top cells are counted
  for *several units*.
- The split of ``rebufferN`` cells rests on the placed DEF and on names not being given twice,
  which we checked on this layout only.
- Hold is binned at FF alone, and served endpoints come from the netlist's structure, as in the
  earlier class counts. An endpoint reached through logic counts even when its worst hold path
  does not pass the buffer. The top is timed on the partition's FF view, not flat.
- The class label for registers outside every unit changed from ``top control`` to the level's
  name (``selenge_idx``). No earlier record quotes it.
- The breakdown needs whole sign-off runs, so it is not part of CI or of ``make signoff``.
  ``test-breakdown`` belongs to ``test-own-checks``.
