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
32         15,731  2,652       7,780.7 um2          2,276.9 um2
16         11,181  not read    7,160.3 um2          1,656.5 um2
=========  ======  ==========  ===================  ===================

The cells include the eight key macros. Synthesis met the 1 ns clock at both values by its own
estimate of the layout (FLOW-040 at 32 columns: "15731 cells, 2652 of them registers, area 7780.7;
the clock of 1000 ps is met with 2 ps to spare"). The counts come from a clean checkout at the RTL
of commit f588b02.

At 32 columns the partition is 28% under the plan's 22,000 cells, and far under the sign-off
ceiling of 44,000. The specification keeps 32 columns, which the throughput and latency need, and
the outline follows the measured area (see the placement record).

The RTL changed several times during the day, and so did the count: 15,555 to 15,731 cells at 32
columns and 11,087 to 11,305 at 16. The same RTL synthesized from ``rtl/`` and from the scratch
copy also came out up to 1% apart (15,708 against 15,555 on one version), so the synthesis result
depends a little on the files' paths. Neither moves the choice.
