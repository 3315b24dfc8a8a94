================
Reproducible GDS
================

Both levels are streamed to GDS by the GDS merge, which reads the routed DEF, fills the cells from
the platform's layouts and, at the top, places the partition's own GDS. Sign-off's levels check
needs the partition's whole run to have judged the same GDS that the top instantiates. KLayout's
GDS2 writer put the time of writing into the library header and into every structure, so each
rebuild of the partition gave a new GDS from the same DEF, and the top's levels check failed until
the partition's run was made again.

The merge now writes every time field as zero, which is the GDS2 writer's option for this
(``gds2_write_timestamps`` in the KLayout API reference, class SaveLayoutOptions). Nothing else in
the stream changes.

Runs
====

Each level was streamed twice from one routed DEF, with the first GDS copied aside and deleted
before ``make gds-score_partition`` or ``make gds-selenge_idx`` made it again. Before the change
(commit f52e446) the merge script was run twice by hand on the same inputs. The DEFs are those of
route-4 and of the top built from the same commit.

===============  ==========  =====================================  ========================
Level            Merge       SHA-256 of the two streams              ``cmp``
===============  ==========  =====================================  ========================
score_partition  f52e446     ``9cdfaa8f...`` and ``aefb9ded...``     differ from byte 18
score_partition  389cc8f     ``58bce7ed...`` twice                   equal
selenge_idx      f52e446     ``b8209013...`` and ``b2f0e9da...``     differ from byte 22
selenge_idx      389cc8f     ``256d3dc1...`` twice                   equal
===============  ==========  =====================================  ========================

A record-by-record comparison of the two old streams found only the time fields apart: the library
header and all 204 structures of the partition, and the header and 277 structures of the top. The
new streams carry zeros there::

    BGNLIB time fields (0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0)

After commit 1f4261e, which only adds a report to the partition's floorplan, make ran the partition
again from the floorplan to its GDS and views, and the top from synthesis to its GDS. Both routed
DEFs and both GDS came out byte for byte the same as before, with the same SHA-256 (``58bce7ed...``
and ``256d3dc1...``), so the whole layout flow of both levels repeats exactly on this machine.

Not checked
===========

The sign-off runs of both levels judged GDS with time stamps, so the first GDS written with zeros
differs from them, and the partition's whole run, then the top's, must be made once more before
the levels check passes. Those runs were not made here. KLayout reads the zero-dated GDS back (the
top's merge reads the partition's), but sign-off's DRC and LVS have not yet seen one.
