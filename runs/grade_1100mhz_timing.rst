===================================================
1.1 GHz grade, timing of both levels at 0.909 ns
===================================================

The 1.1 GHz grade runs the core clock at 0.909 ns with the function of release 1.2 cycle for cycle.
Before its closure is planned we laid out release 1.2's RTL with release 1.2's flow at that period,
to placement and through the clock tree, and timed both levels at SS with OCV, the setup uncertainty
of 27.27 ps, scan flops and clock gates in. The top was built on the partition's views of the same
run, written at the partition's clock tree stage. For each figure the same flow at 1.0 ns (the
release's period, built the same way) stands beside it, so that what the period costs can be told
from what the stage costs. Release 1.2's whole flow was then run to the routed layout at 0.909 ns as
a measurement. No RTL or flow setting was changed for the grade.

Runs
====

================  ===================================================================================
Run               What was built
================  ===================================================================================
grade-part-1      ``make GRADE=1100mhz THREADS=8 views-score_partition``: the partition to its clock
                  tree stage at 909 ps and its views there
grade-top-1       ``make GRADE=1100mhz THREADS=8 cts-selenge_idx``: the top to its clock tree stage
                  at 909 ps on grade-part-1's views
grade-ref-part-1  the same two runs with ``G_PERIOD_PS=1000`` in a build folder of their own: both
grade-ref-top-1   levels at 1.0 ns, the reference
grade-study-1     on all four: ``path-classes-score_partition``, ``path-classes-selenge_idx``,
                  ``study-flat-timing``, ``study-boundary``, ``study-port-clocks`` and
                  ``CLOCK_BREAKDOWN_STAGE=7_cts clock-breakdown-selenge_idx``
grade-route-1     release 1.2's whole flow at 909 ps, routed, on the routed partition's views (below)
================  ===================================================================================

The commands are those of commit b17bee4. Since then the grade's constraints are committed files
and the partition's views come from the routed partition unless ``P_VIEW_STAGE=7_cts`` is given,
so the first two runs now need that setting, and the references a copy of the constraints at
1000 ps.

The grade's constraints are release 1.2's with the functional core period at 909 ps
(``make/grade.mk``), so every budget the SDC derives from the period follows it: the setup uncertainty
of 3%, the partition's port budgets of 60% and 40%, the quarter-period budgets of the top's other
ports and the crossing bound. The west, east and AHB-Lite budgets in ps and the partition's input hold
budget of 10 ps stay as they are. Every report below is a fresh session on a saved database, with
wires estimated from placement (the clock's at M5 as the tree stage prices them). The stage logs read
up to 1.4 ps more slack than these sessions.

.. image:: ../doc/images/grade_1100mhz_selenge_idx.png
   :width: 640
   :alt: The top of grade-top-1 at its clock tree stage: the eight partitions, with the west and east regions' cells at the sides and the channels' repeaters between the columns

.. image:: ../doc/images/grade_1100mhz_score_partition.png
   :width: 240
   :alt: The partition of grade-part-1 at its clock tree stage: its logic in the inner strip and the macro channels below

The top and one partition at their clock tree stage (``make GRADE=1100mhz grade-pictures``). The
placements look as release 1.2's do: the west and east regions hold the top's own logic, and the
channels hold only repeaters and the collection registers.

Setup by path class
===================

Worst setup slack at SS in ps, functional mode, TNS 0 in every class of both levels at both periods
(``reports/path_classes.<stage>.func.rpt``):

=============================  =========  =========  =========  =========
Class                          909 ps     909 ps     1.0 ns     1.0 ns
                               placed     tree       placed     tree
=============================  =========  =========  =========  =========
Partition: key macro read      +555.8     +544.2     +660.1     +648.8
Multiply columns, adder tree   +32.5      +36.1      +25.0      +49.0
Head weighting, accumulation   +31.8      +38.4      +32.2      +54.4
Partition inputs               +199.1     +92.8      +231.5     +168.1
Partition score outputs        +126.4     +85.6      +141.7     +84.8
Partition control              +313.9     +307.2     +333.2     +325.8
Top: broadcast wires           +89.5      +92.6      +181.2     +102.0
Refill wires                   +74.0      +86.3      +103.4     +88.5
Score collection wires         +197.9     +188.9     +144.8     +97.9
Batch sorter                   +58.8      +51.7      +67.4      +78.0
Merger update recurrence       +43.3      +53.1      +50.5      +64.5
West port                      +63.5      +56.9      +127.8     +77.2
East port                      +239.8     +217.3     +333.8     +296.0
AHB-Lite port                  +628.5     +581.1     +608.8     +566.2
Register sync, crossings       +90.6      +66.0      +117.4     +96.8
Scan shift mode, partition     +5452.0    +5409.6
Scan shift mode, top           +6620.1    +6631.2
=============================  =========  =========  =========  =========

Both levels meet setup at 909 ps at both stages. The partition's worst path sits in the dot product
(+36.1 ps) and the top's in the batch sorter (+51.7 ps), with the merger's recurrence 1.4 ps behind.
At 1.0 ns the same stages read +49.0 and +64.5 ps, so the 91 ps shorter period (88 ps less the
smaller uncertainty) costs only 13 ps of worst slack at the tree stage: the repair after the tree
buys the rest with faster cells. The SLVT share shows the price:

===========  ==============  ==============  ==============  ==============  ====================
Level        909 ps placed   909 ps tree     1.0 ns placed   1.0 ns tree     release 1.2, routed
===========  ==============  ==============  ==============  ==============  ====================
Partition    4.27%           4.59%           5.35%           4.03%           3.8%
Top          22.63%          26.70%          18.19%          18.27%          1.3%
===========  ==============  ==============  ==============  ==============  ====================

The limit is 28% of the cells. The top's share at the tree stage is 8.4 points above 1.0 ns and 1.3
points under the limit. In release 1.2 the threshold recovery after routing took the top down to 1.3%
from a share that the same flow gives as about 18% at the tree stage (grade-ref-top-1), swapping SLVT
cells back to LVT until the worst path reached the setup margin of 20 ps (+20.4 ps at sign-off). Routed
at 909 ps the same recovery took the top to 0.85%, while the partition, which has no such stage, ends
at 8.2% (grade-route-1, below).

The 20 worst endpoints of each level at the tree stage, at 909 ps (register names without the
synthesis suffix):

Partition:

========  =======================================
Slack ps  Endpoint
========  =======================================
+36.13    ``u_dot_product.stage_a_rows[0][26]/D``
+36.20    ``u_dot_product.stage_a_rows[0][24]/D``
+37.18    ``u_dot_product.stage_a_rows[4][16]/D``
+37.18    ``u_dot_product.stage_a_rows[2][6]/D``
+37.23    ``u_dot_product.stage_a_rows[4][25]/D``
+38.41    ``u_score_unit.magnitude[86]/D``
+39.05    ``u_dot_product.stage_a_rows[0][15]/D``
+39.06    ``u_score_unit.shift[1]/D``
+39.68    ``u_score_unit.shift[0]/D``
+39.90    ``u_dot_product.stage_a_rows[0][31]/D``
+40.20    ``u_dot_product.stage_a_rows[2][22]/D``
+40.21    ``u_dot_product.stage_a_rows[2][20]/D``
+40.40    ``u_dot_product.stage_a_rows[0][19]/D``
+40.53    ``u_score_unit.magnitude[63]/D``
+40.81    ``u_dot_product.stage_a_rows[0][17]/D``
+41.59    ``u_score_unit.shift[2]/D``
+42.20    ``u_dot_product.stage_a_rows[4][14]/D``
+42.24    ``u_dot_product.stage_a_rows[0][33]/D``
+42.58    ``u_score_unit.magnitude[55]/D``
+42.79    ``u_score_unit.magnitude[79]/D``
========  =======================================

Top:

========  ======================================
Slack ps  Endpoint
========  ======================================
+51.69    ``u_batch_sorter.stage_2_key[4][2]/D``
+53.11    ``u_topk_merger.stage_2_key[0][11]/D``
+53.18    ``u_topk_merger.stage_2_key[1][8]/D``
+53.34    ``u_topk_merger.stage_2_key[1][0]/D``
+53.70    ``u_batch_sorter.stage_2_key[5][3]/D``
+53.82    ``u_topk_merger.stage_2_key[1][1]/D``
+55.16    ``u_topk_merger.stage_2_key[1][4]/D``
+55.27    ``u_topk_merger.stage_2_key[1][3]/D``
+55.67    ``u_topk_merger.stage_2_key[1][2]/D``
+55.69    ``u_topk_merger.stage_2_key[1][5]/D``
+56.07    ``u_topk_merger.stage_2_key[1][7]/D``
+56.20    ``u_topk_merger.stage_1_key[4][0]/D``
+56.43    ``u_batch_sorter.stage_2_key[5][4]/D``
+56.93    ``u_west_port.west_query_credit/D``
+57.25    ``u_batch_sorter.stage_2_key[5][5]/D``
+57.69    ``u_batch_sorter.stage_2_key[4][4]/D``
+58.22    ``u_topk_merger.stage_1_key[4][2]/D``
+58.27    ``u_topk_merger.stage_1_key[4][1]/D``
+58.82    ``u_topk_merger.stage_2_key[1][9]/D``
+59.88    ``u_west_port.key_count[9]/D``
========  ======================================

The partition's start at ``u_dot_product.product_shift`` and at ``u_score_unit.term0``, ``term1``
and ``sum_frame``. The top's start at the sorter's ``stage_1_key[1][0]``, the merger's
``stage_1_key[0][0]`` and ``[1][1]``, the sorter's ``sorted_key[3][1]``, and ``west_last`` and
``west_kind``.

What limits each class
======================

The worst path of each class at the tree stage, at 909 ps:

=============================  ======  =======  =======  ======  =========  ==================================
Class                          Depth   Wire um  Wire     Fan-    R/L/SL     Limited by
                                                share    out
=============================  ======  =======  =======  ======  =========  ==================================
Multiply columns, adder tree   10      27       0.3%     16      7/3/2      logic depth, mostly RVT
Head weighting, accumulation   19      23       0.2%     6       1/12/8     logic depth, already LVT and SLVT
Key macro read                 0       119      15.5%    1       1/0/0      the macro's 240 ps read, 10% derated
Partition inputs               1       59       7.9%     1       2/0/0      the top's share of the cycle
Broadcast wires                7       441      21.6%    3       0/7/1      wire, 441 um to column 3
Refill wires                   7       464      18.1%    2       0/1/7      wire, 464 um in the edge channel
Score collection wires         6       543      16.7%    2       0/3/4      wire, and the partition's output
Batch sorter                   18      210      3.8%     6       1/3/16     logic depth, almost all SLVT
Merger update recurrence       22      146      2.5%     16      1/10/13    logic depth and a 16-way select
West port                      11      176      13.1%    4       1/0/11     the 450 ps input budget in ps
Register sync, crossings       24      115      1.3%     4       1/4/21     the 32-bit list counter's carry
=============================  ======  =======  =======  ======  =========  ==================================

No class is limited by the macro: the key register takes the macro's read with 544 ps to spare. The
wire classes run 440 to 660 um of repeated M4 to M6 with 17% to 29% of their delay in wires and
meet with 86 to 189 ps. The logic classes are where the period bites: the sorter and the merger's
recurrence are 18 and 22 cells deep and already mostly SLVT, so a threshold swap has little left to
give them, while the partition's adder tree is mostly RVT and has the threshold to spend. The west
port keeps its input delay of 450 ps in ps, so its registers have 459 ps inside the slice instead of
550, and the credit logic from ``west_last`` is 11 cells deep.

Across the hierarchy
====================

Flat timing at the tree stage (``study-flat-timing``), the top's and the partition's netlists with
their estimated wires, the partitions under the top's eight instances:

==========================  ==================  ==================
Check                       909 ps              1.0 ns
==========================  ==================  ==================
Setup, SS, functional       +36.1 ps            +49.0 ps
Setup, SS, shift            +6612.7 ps          +6545.8 ps
Hold, SS                    +18.3 ps            +13.7 ps
Hold, FF                    -15.9 ps            -8.6 ps
==========================  ==================  ==================

Setup across the hierarchy is no worse than either level alone. Hold at FF fails at both periods at
the west port's data registers (``u_west_port.beat_data``), since release 1.2 repairs the top's hold
only after detailed routing, on the extracted wires; grade-route-1 below includes that step.

The boundary that the partition's port budgets stand for, measured in the same flat sessions
(``study-boundary``), from each partition's mean clock arrival:

=======================================  ==================  ==================
Figure                                   909 ps              1.0 ns
=======================================  ==================  ==================
Top's share ahead of the query inputs    621.2 ps (68.3%)    724.7 ps (72.5%)
Top's share ahead of the refill inputs   609.1 ps (67.0%)    723.0 ps (72.3%)
Top's share after the score outputs      471.1 ps (51.8%)    601.6 ps (60.2%)
Earliest input data at FF                47.9 ps             28.5 ps
Shortest launch clock to pin at FF       35.9 ps             41.1 ps
=======================================  ==================  ==================

The partition's SDC gives the top 60% of the period ahead of its inputs and after its outputs, 545 ps
at 909 ps. At the tree stage the top takes 67% to 73% of the cycle ahead of the inputs at either
period. The routed and aligned layouts read the same (``make boundary-budgets``):

=======================================  =====================  =====================
Figure, routed, at SS                    909 ps, grade-route-1  release 1.2
=======================================  =====================  =====================
Top's share ahead of the query inputs    651.4 ps (71.7%)       716.1 ps (71.6%)
Top's share ahead of the refill inputs   652.6 ps (71.8%)       736.7 ps (73.7%)
Top's share after the score outputs      407.8 ps (44.9%)       547.3 ps (54.7%)
=======================================  =====================  =====================

So the partition's input budget of 60% is 12 to 14 points short of what the top gives, in release
1.2 as well. The inputs go straight into registers, and flat timing, which is the check that the
budgets hold, passes (+14.6 ps in release 1.2, +20.8 ps in grade-route-1). For the grade the
measured boundary gives the partition 75% for the inputs' setup budget (682 ps) and 55% (500 ps) for
the outputs'.

The input hold budget does not scale with the period. Data reaches a partition's inputs at least
35.9 ps after its launching register's clock at FF, and that register may be 20 ps ahead of the
partition's pin plus view latency, which leaves 15.9 ps. The grade keeps the hold budget of 0.010 ns
(10 ps), stated in ns: written as 1% of the period it would be 9.09 ps against the SDC's 10 ps.

Release 1.2's flow routed at 909 ps
===================================

Since both levels met setup at the tree stage, we also ran release 1.2's whole flow at 909 ps, with
nothing changed, as a measurement for the closure's plan (grade-route-1: ``make GRADE=1100mhz
P_VIEW_STAGE=9_route THREADS=6 gds-selenge_idx`` in a build folder of its own, so that the top is built
on the routed partition's views; 5.8 minutes for both levels). It is not the grade's closure: no
setting was tuned, and sign-off was not run on it. Timed one corner a session on the flow's extraction,
beside release 1.2 rebuilt from this checkout:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 909 ps, grade-route-1
     - Release 1.2
   * - Partition setup at SS, worst
     - +60.4 ps (dot product)
     - +45.5 ps
   * - Partition hold at SS / FF
     - +7.6 / +7.3 ps
     - +10.0 / +8.1 ps
   * - Top setup at SS, worst
     - +18.5 ps (west port, ``west_query_credit``)
     - +14.6 ps
   * - Top setup, next endpoints
     - +21.0 ps (merger, at the recovery's margin)
     - not read
   * - Top hold at FF, top alone
     - +9.4 ps
     - +11.0 ps
   * - Flat setup at SS
     - +20.8 ps
     - +14.6 ps
   * - Flat hold at FF
     - -1.9 ps at ``u_west_port.beat_data[206]``
     - +4.7 ps
   * - Port clock check, query / refill / score
     - passes, +15.3 / +16.6 / -16.0 ps
     - passes, +15.4 / -15.1 / -16.2 ps
   * - SLVT share, partition / top
     - 8.17% / 0.85%
     - 3.78% / 1.33%
   * - Cells, partition / top
     - 17,265 / 26,923
     - 17,676 / 27,406

Release 1.2's flow closes setup at 909 ps at both levels. The threshold recovery still takes the top
down to 0.85% SLVT, and the partition, which has no recovery stage, keeps 8.2%. What it leaves open is
flat hold at FF on the west port's data registers, short by 1.9 ps where release 1.2 kept 4.7 ps, and
the clock latency below. The measured boundary at FF gives a shortest launch clock to pin of 33.3 ps,
so the partition's hold budget of 10 ps still holds with the 20 ps band (13.3 ps). Cells and the SLVT
share are counted on the routed netlists as the targets check counts them, which gives release 1.2's
17,676, 27,406, 3.8% and 1.3% back.

Clock latency
=============

The project's bound for the top's ``core_clk`` latency at SS is half the period, 454 ps at 909 ps,
on sign-off's measure: the mean of the early and late arrival at the top's registers. The breakdown
report (``clock-breakdown-selenge_idx``) gives both, and on release 1.2's routed top its mean of the
two, 473.8 ps, equals sign-off's figure. Its late arrivals carry the 5% derate.

===========================================  ============  ============  ============  ============
Figure at SS                                 909 ps, tree  1.0 ns, tree  909 ps,       release 1.2,
                                             stage         stage         routed        routed
===========================================  ============  ============  ============  ============
Latency, mean of early and late              540.3 ps      507.5 ps      549.4 ps      473.8 ps
Top's registers, late (min to max)           576.9 (563.0  542.8 (531.3  586.3 (557.1  506.5 (483.7
                                             to 584.7)     to 550.6)     to 598.2)     to 519.2)
Partitions' clock pins, late                 330.5 to      317.6 to      376.6 to      312.1 to
                                             342.2         332.6         385.4         329.1
Partition's own latency (its view)           219.4 to      204.6 to      199.8 to      184.2 to
                                             221.0         207.8         201.7         188.3
Tree cells and way from the port to a pin    7, 427 to     6 to 7, 392   8 to 9, 465   8 to 9, 349
                                             468 um        to 490 um     to 491 um     to 461 um
Port clock check, boundary (bound 20 ps)     +48.0 /       +35.9 /       +15.3 /       +15.4 /
query / refill / score                       +43.7 /       +44.8 /       +16.6 /       -15.1 /
                                             +44.9 ps      +37.5 ps      -16.0 ps      -16.2 ps
===========================================  ============  ============  ============  ============

The routed columns are grade-route-1 (above) and release 1.2 rebuilt from this checkout; their
partition views come from the routed partitions. The grade's tree stage reads 540.3 ps, 86 ps over the
bound, and release 1.2's flow routed at 909 ps reads 549.4 ps, 95 ps over. At 1.0 ns the tree stage
read 507.5 ps where the routed release reads 473.8 ps, but at 909 ps the routed tree is no shorter
than at the tree stage: it reaches the partitions' pins 60 ps later than release 1.2's does, over
ways of 465 to 491 um against 349 to 461 um, and its column taps are clocked at 292 to 329 ps
against 231 to 278 ps. The flow and its settings are the same, so the tree builder took longer
ways on the grade's placement.

The port clock check ties the top's boundary registers to within 20 ps of each partition's pin plus
its own latency, so the top can't be faster than the partitions' pins plus the partition's latency,
less the band. Routed at 909 ps that is 377 to 385 ps and 200 ps, about 580 ps late, which is what the
top's registers read. To meet 454 ps with the check passing, the pins and the partition's latency must
lose about 95 ps together on sign-off's measure. The partition's tree is built of RVT buffers (147 of
them at the tree stage, ``reports/7_cts.tree.rpt``) where the top's is LVT, and the top's column taps
are RVT. Pins reached as release 1.2's are (312 to 329 ps) and a partition tree of LVT buffers about
20% faster (some 40 ps off its 200 ps) would give about 480 ps late, near 450 ps on sign-off's measure:
just inside the bound, so the plan needs both, and the LVT taps for a margin.

Planned fixes
=============

Where a logic class ends in a register whose next stage has slack to spare, the cheapest fix moves
work or clock across that register. The worst setup slack into and out of each stage's registers at
the tree stage, at 909 ps, shows where:

====================================================  ===============  ===============
Registers                                             Worst into       Worst out of
====================================================  ===============  ===============
``u_dot_product.product_shift``                       +204.1 ps        +36.1 ps
``u_dot_product.stage_a_rows``                        +36.1 ps         +145.5 ps
``u_score_unit.term0``                                +44.2 ps         +38.4 ps
``u_score_unit.magnitude``                            +38.4 ps         +215.0 ps
``u_score_unit.sum_frame``                            +383.8 ps        +39.1 ps
``u_score_unit.shift``                                +39.1 ps         +95.9 ps
``u_batch_sorter.stage_1_key``                        +76.6 ps         +51.7 ps
``u_batch_sorter.stage_2_key``                        +51.7 ps         +91.4 ps
``u_batch_sorter.sorted_key``                         +91.4 ps         +56.2 ps
``u_topk_merger.stage_1_key``                         +56.2 ps         +53.1 ps
``u_topk_merger.stage_2_key``                         +53.1 ps         +63.0 ps
``u_topk_merger.stage_3_key``                         +60.5 ps         +63.2 ps
====================================================  ===============  ===============

The partition's two logic classes and the sorter have a following stage with 55 to 180 ps more slack
than their own. The merger's stages read 53 to 63 ps all round its four-stage loop, which takes a
batch every four cycles: nothing can be borrowed there, as the known risk of the recurrence says.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - Class
     - Fix
     - Expected gain
     - Ports cycle for cycle
   * - Multiply columns, adder tree
     - One carry-save level of tree A moved behind ``stage_a_rows`` into tree B, or ``stage_a_rows`` clocked 50 ps late
     - +40 to +50 ps
     - yes
   * - Head weighting, accumulation
     - The carry-propagate add behind ``term0`` and ``term1`` split across ``magnitude``, and ``sum_frame`` clocked early for the leading-zero count
     - +30 to +40 ps
     - yes
   * - Batch sorter
     - ``stage_2_key`` clocked about 20 ps late
     - +20 ps
     - yes
   * - Merger update recurrence
     - The worst path's 16-way select (fan-out 16) driven by four copies of its comparison, one for each group of four lanes; SLVT is already spent (13 of 24 cells)
     - +10 to +15 ps
     - yes
   * - West port
     - The credit and count registers placed at the west pins, and the credit's next state taken from a registered frame state in the same cycle
     - +10 to +20 ps
     - yes
   * - Register sync, crossings
     - The 32-bit list counter as a carry-select increment
     - +30 ps
     - yes
   * - Broadcast, refill wires
     - Fixed repeater sites on M6 and M7 at each column step of the spine and edge channels
     - +10 to +20 ps
     - yes
   * - Partition inputs and outputs
     - Budgets from the aligned boundary, 75% and 55% (the SDC holds 60%, 12 to 14 points short of the top's share in release 1.2 too)
     - 0
     - yes
   * - Clock latency
     - The top's way to the partitions' pins planned (a fixed trunk and taps in LVT, as short as release 1.2's at 312 to 329 ps) and the partition's tree of LVT buffers as the top's, both inside the port clock check's 20 ps band
     - 95 to 105 ps less latency, to about 450 ps
     - yes
   * - Score collection, east and AHB-Lite ports, key macro
     - None needed (+189 ps and more)
     - 0
     - yes

Each fix stays inside the existing pipeline stages and registers, so every port of the slice keeps
its cycle. A register stage added anywhere (a broadcast register in the spine, a fourth sorter stage,
a merger stage) would move the list by a cycle at the east port and is not planned. The gains are
judged from the path reports and the table above, not measured. The merger's recurrence has no stage
to borrow from, and routed, the west port's credit is the top's worst path (grade-route-1), so these
two are the classes that the grade's closure watches first, with the clock latency.

Not run
=======

* The path classes, the boundary's setup shares and the planned fixes are on wires estimated from
  placement. Only grade-route-1 was routed, and its figures are the flow's own timing and the own
  checks, not sign-off's.
* Hold was not studied beyond flat timing and the top's and partition's own hold figures.
* Sign-off's own timing checks were not run on the grade: its configurations hold only the bench and
  coverage until the grade is laid out.
