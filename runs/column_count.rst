===========================================
Partition cell count at COLUMNS = 32 and 16
===========================================

The first synthesis of ``score_partition`` was run at both values of ``COLUMNS``, the package
parameter that sets the multiply columns. ``make column-counts`` copies the partition's RTL into
``build/flow/columns/N/rtl``, sets the parameter in the copy of the package and synthesizes it with
the flow's own script, SDC (functional mode) and SS libraries. The RTL in ``rtl/`` is not touched.

=========  ======  ==========  ===================  ===================
COLUMNS    Cells   Registers   Area with macros     Standard-cell area
=========  ======  ==========  ===================  ===================
32         15,639  2,614       7,766.5 um2          2,262.8 um2
16         11,208  not read    7,151.4 um2          1,647.6 um2
=========  ======  ==========  ===================  ===================

The cells include the eight key macros. Synthesis met the 1 ns clock at both values by its own
estimate of the layout (FLOW-040 at 32 columns: "15639 cells, 2614 of them registers, area 7766.5;
the clock of 1000 ps is met with 1 ps to spare").

At 32 columns the partition is 29% under the plan's 22,000 cells, and far under the sign-off
ceiling of 44,000. The specification keeps 32 columns, which the throughput and latency need, and
the outline follows the measured area (see the placement record).

An earlier synthesis of the same 32-column RTL, run from ``rtl/`` before a later RTL update, gave
15,708 cells; a count from a scratch copy of that RTL gave 15,555. The counts above come from one
RTL version, committed as "Score partition RTL: key store, control, dot product and score unit".
