=====================================
ECO 1 on the routed top (release 1.1)
=====================================

ECO 1 changes two behaviours of the top of release 1.0 without a new layout. A list on the east
port is now sent whole or not at all around a core reset, and a fabric reset no longer reports an
error event a second time. The RTL change is ``eco/eco1_rtl.patch`` (three files), the bench change
``eco/eco1_bench.patch``; ``make eco1-sources`` applies both to a copy of the frozen sources. The
partition is not touched, and its GDS and views are those of release 1.0.

How the patch gets into the layout
==================================

The patched RTL is synthesized with the release's settings (``1_synth`` of
``build/flow/selenge_idx_eco1``). Synthesis restructures logic far from a change, so the two
synthesized netlists cannot be compared gate by gate: a structural compare of every register's
cone flagged 2,391 endpoints. ``scripts/eco_cones.py`` instead simulates both netlists on the same
1,024 random values of every register output, block output and input port, paired by register
name, and lists the endpoints whose values differ. Exactly the seven expected ones did:

====================================  =========================================================
Endpoint                              Change
====================================  =========================================================
``u_east_port.east_valid/D``          a list starts only while ``reset_ahead`` is low, which
                                      adds ``u_reset_sync.stage_2_n`` to the cone
``u_register_sync.error_acknowledge`` during a fabric reset the acknowledge holds while its
bits 0 to 5, ``/D``                   request is high, so the flop's own output joins the cone
====================================  =========================================================

Their cones in the patched netlist hold 12 cells with 18 leaves. The ECO stage
(``flow/selenge_idx/eco.tcl``, stage ``11_eco``) opens ``9_threshold.odb`` of release 1.0,
creates the 12 cells, connects the leaves to the same registers' outputs in the layout (an input
port behind its port buffer), moves the seven D pins to the new cones, and sweeps the gates that
then drive nothing. Each new cell is placed at the middle of the cells it drives, so that a cone
sits beside its register. Legalization runs with every cell of the start locked. Repair may touch
only the new cells and the touched nets, because every other net and cell is held for it. The
touched nets lose their wires and are routed again; every other wire stays. The equivalence check
then proves the layout's netlist equal to the patched netlist, which is what makes the random
compare safe.

Results
=======

Figures of the whole sign-off runs of ``signoff/selenge_idx_eco1.toml`` (run eco1 with
``--record`` in the project's build, and the release run of 1.1), which agree with the trial runs
``eco1.trial`` and ``eco1.trial2`` before them, and of the flow's own timing stages.

==============================  ===================  ===================
Figure                          Release 1.0 top      ECO 1 top
==============================  ===================  ===================
Cells added / removed           \                    23 / 7
Cells resized / moved           \                    0 / 0
Nets routed again               \                    55
Setup at SS (sign-off)          +21.7 ps             +21.4 ps
Hold (sign-off, worst corner)   +8.7 ps              +8.7 ps
Setup at SS (flow, extracted)   +21.0 ps             +20.7 ps
Hold at FF (flow, extracted)    +8.8 ps              +8.8 ps
``east_valid`` setup at SS      \                    +365 ps
==============================  ===================  ===================

The 23 added cells are the 12 of the cones and 11 from repair. East_valid's new input runs about
590 um from the reset synchronizer in the south-west corner to the east port, and repair put seven
buffers on it and remapped three of the cone's cells. The removed cells are the old next-state
gates, east_valid's AO21 and one NOR2 for each acknowledge, which the ``[frozen]`` table lists. The
goals of the ECO's configuration (at most 30 cells added and 70 nets routed again) were derived
from the patch's size before its sign-off run, and the derivation stands in the configuration.

The own checks on the ECO's top (``make own-checks-eco1``) pass, but for the port clock check
that release 1.0 already fails: its figures are unchanged, because the ECO keeps the clock tree.
Scan shift passes through all 22 chains, flat timing at SS and FF in both modes (setup +20.7 ps,
hold +8.8 ps), the four-state reset run on the patched RTL, the floorplan and chain check and the
targets.

What failed on the way
======================

The first trial run failed ``grid`` and ``ir``: 222,386 supply pins of fillers and new cells were
on no net. The stage had held every net for repair, the supply nets too, and ``global_connect``
then skipped them. The holds are now dropped before fill. The first version of the stage placed
each new cell at the middle of all its neighbours, which put east_valid's gate between the reset
synchronizer and the east port, inside a partition, and legalization moved it 51.6 um. Placing by
the cells driven fixed that.

Not run here
============

DRC ran on the default sample of 327 of the top's 1,632 windows in each whole run, and on a
second draw (``--seed 2``) once, and passed both times. The ECO's bench, coverage and mutants are
in the ECO bench's record (``runs/eco1_bench.rst``).
