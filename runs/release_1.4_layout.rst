==================================
Release 1.4: the base and ECO 2
==================================

Release 1.4's base is release 1.3's RTL, constraints and flow laid out again at 0.909 ns with a
spare-cell stage at both levels and the partition's new input model (``make RELEASE=1.4``, run
r14-base-1). ECO 2 then moves the count snapshot's gate enable onto spare cells of the routed base
top (run r14-eco2-1). The design of both is in the integration notes (Release 1.4). This record
gives what the runs read and what failed on the way.

The base
========

The spare stage (``5_spare``) sits between the chain stitching and detailed placement at both
levels, and every later stage is release 1.3's. The partition's SDC is the only other change
(``constraints/score_partition_r14.sdc``).

=============================  =====================  =====================  =====================
Figure                         Partition 1.3          Partition 1.4 base     Top 1.3 / 1.4 base
=============================  =====================  =====================  =====================
Spare cells                    0                      130 (0.74%)            0 / 513 (1.80%)
Placed cells (sign-off)        17,453                 17,655                 27,241 / 28,434
Synthesized cells (sign-off)   15,944                 15,812                 18,816 / 18,625
Setup at SS (sign-off)         +43.0 ps               +9.9 ps                +21.4 / +21.5 ps
Hold, worst corner (sign-off)  +7.4 ps                +7.9 ps                +12.0 / +11.9 ps
``core_clk`` latency, SS       139.2 ps               143.0 ps               417.9 / 422.3 ps
Power on the workload, TT      50.17 mW               50.33 mW               415.6 / 416.3 mW slice
Static IR drop                 0.39%                  0.48%                  1.73 / 1.73%
=============================  =====================  =====================  =====================

Release 1.3's figures are those of sign-off-g13-1, release 1.4's those of the whole runs
sign-off-r14-1. The partition's setup fell from +43.0 to +9.9 ps because its inputs now see the
slow edge of the top's repeater: the worst path starts at the query input ``query_chunk[159]``, whose first cell inside (a hold buffer) takes the 181 ps edge. That slack is the partition's
own; flat timing of the same pin with the top's real wire reads +144.3 ps, and +22.2 ps with the
top's data held at the budget (``make input-model-check``). The synthesized counts moved because
synthesis reads the partition's new view at the top and the new input model in the partition.

The input model check on these layouts::

    PASS input_model/added_delay: alone the data reaches the first cell +0.07 to +0.60 ps from the budget plus the pin's own wire
    PASS input_model/worst_pin: the partition alone reads 10.42 ps at query_chunk[159], flat timing at the budget 22.22 ps at u_partition_6/query_chunk[159]: -11.80 ps (bound +5.00)
    PASS input_model/worst_pins: at the 17 worst input pins the partition alone reads at most -4.73 ps more than flat timing (u_partition_5/query_chunk[122], bound +5.00)
    PASS input_model/view: the top with the view differs from flat timing by at most +0.89 ps at those pins (u_partition_4/query_chunk[122], bound 5.00)

On release 1.3's SDC (``make test-input-model-check``) the same pin alone reads 45.84 ps, 23.61 ps
more than flat timing, and the check fails, as it must.

ECO 2
=====

The stage found the snapshot gate and its copy at the north edge's column tap, traced both enables
back to one AO21 (``_18824_``), and took the NAND2 and NOR2 of group ``spare_north_2_0``, beside
the request and acknowledge flops (``reports/11_eco.changes.rpt``)::

    spares spare_north_2_0_nand2x1_1 and spare_north_2_0_nor2x1_0, 10.2 um from the two flops together, 70.6 um from the gate
    connect spare_north_2_0_nand2x1_1/A _06757_
    connect spare_north_2_0_nand2x1_1/B _06758_
    connect spare_north_2_0_nor2x1_0/A eco2_snapshot_load_n
    connect spare_north_2_0_nor2x1_0/B net1299
    connect u_register_sync.u_snapshot_gate.u_icg/ENA eco2_snapshot_enable
    connect u_register_sync_u_snapshot_gate_u_icg_column_0_north_edge/ENA eco2_snapshot_enable
    eco2_route: 28460 nets held with 743026 shapes, 7 to route
    def_splice: 7 nets from build/flow/selenge_idx_eco2/11_eco_routed.def, 28460 kept from build/flow/selenge_idx_r14/9_threshold.def

==============================  =====================  =====================
Figure                          Base top               After ECO 2
==============================  =====================  =====================
Cells added / removed           \                      0 / 0
Cells resized / moved           \                      0 / 0
Nets routed again               \                      7 (goal at most 7)
Setup at SS (sign-off)          +21.5 ps               +21.5 ps
Hold, worst corner (sign-off)   +11.9 ps (FF)          +12.1 ps (FF)
Setup at SS (flow, extracted)   +21.0 ps               +21.0 ps
Hold at FF (flow, extracted)    +12.1 ps               +11.9 ps
``core_clk`` latency at SS      422.3 ps               422.3 ps
Slice power, TT                 416.35 mW              416.35 mW
Mutants, all / control          90% / 95%              93% / 95%
==============================  =====================  =====================

Sign-off's figures are those of the whole runs sign-off-r14-1, the flow's those of the timing
stages ``9_timing`` and ``11_timing``. The frozen check found no change to the base layers,
placement, pins, pin order, outline or clock tree, and its goals read 0 cells added, moved or
resized and 7 nets routed again. Equivalence with the synthesis of the patched RTL passed. The
ECO's sign-off differs from the base's by 0.14 ps of hold at FF and by the mutants' draw, which
follows the RTL's text. The bench passed 16 of 16 runs, the count reset run among them, and the
fault of release 1.3's enable failed it (run record of ECO 2's bench).

The next whole run of ECO 2 failed its fault check on two faults that build the grade's sources
(``make grade-sources``), which ECO 2's configuration does not read, so the bench never saw them.
Those faults now build ECO 2's sources, which apply ECO 1's patches and the fault's further patch
before ECO 2's (``signoff run --only faults``, run eco2-faults-1: faults 5 of 5 passed).

What failed on the way
======================

* The first ECO route, on a draft of the base, was a plain incremental route of the seven nets
  (``global_route -start_incremental``, the nets' wires destroyed, ``detailed_route``). It ended
  clean but had moved the wires of two untouched neighbours to clear one M2 spacing violation of a
  new net, which the frozen check would count as nets routed again and a metal-only change may not
  make. Routing the seven nets with every other wire held as special wiring, and splicing them into
  the base's DEF, changed exactly those seven nets.
* The first ECO took the group nearest the gate (``spare_north_4_0``, 7.7 um from it). The
  request's and acknowledge's QN outputs, SDFHx1 drivers, then ran 70 um to the NAND2, and the
  whole run's electrical check failed 10 pins at SS in both modes (``spare_north_4_0_nand2x1_0/A``
  at 343.5 ps and ``u_count_acknowledge_sync.second_stage/SI`` at 340.8 ps, against 320 ps). The
  stage now takes the group nearest the two flops, so the NOR2 drives the long wire: the QN nets
  read 76.7 and 82.2 ps and the new enable 249.8 ps at the gate.
* The scan shift check stopped after 656 flops of the top's chain 16, at a CKINVDCx20 that the
  base's repair put on a refill bus. The trace now follows the platform's clock inverters as
  inverters, and all 22 chains shift.
* The first bench of ECO 2 bound its stability checker into ``register_sync``, and sign-off's
  design check failed the bench on ``bench/inside``. The assertion moved into ECO 2's RTL patch
  (run record of ECO 2's bench).
* The first whole run of the partition failed its fault check: the withdrawn-macro fault's copy
  had no DEF of the ECO's top, which the check reads at release 1.4. Its ``needs`` list now names
  it.
* The first whole run of the base top found no ``10_final.gds``, since it was started by hand and
  not through make, which builds the ECO's GDS for the hand-off but not the base's; drc and lvs
  passed once it was built (``--only drc,lvs``), and the whole run was made again.
