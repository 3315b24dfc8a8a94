==========================
Hand-off views, first run
==========================

Run handoff-1 built the hand-off of both levels at commit 13adb5f with ``make handoff`` on 4
threads, from layouts that the flow rebuilt from that commit's scripts (partition: setup +45.1 ps
and hold +6.3 ps at its own corners, top: setup +12.0 ps at SS and hold +11.0 ps at FF, as the
flow times them). The top's views, supply netlist and SDC files took about a minute on top of the
layouts. The folder holds 22 files, 247 MB, most of it the two GDS files and SPEFs.

What ran
========

=================================  ========  =================================================
Target                             Time      Result
=================================  ========  =================================================
``make withdrawn-check``           6 s       pass: 22 RTL files, 10 files of each level, 2
                                             DEFs, 195 files of the platform copy
``make test-withdrawn-check``      9 s       pass: both planted names fail their level
``make readback-score_partition``  3 s       pass: 870 port times, largest 3.74 ps
``make readback-selenge_idx``      4 s       fail: 29 of 1,205 port times beyond the bound
``make test-readback``             7 s       pass: an output 10% late fails in both models
faults of ``score_partition``      322 s     pass, 3 of 3
faults of ``selenge_idx``          341 s     pass, 3 of 3
=================================  ========  =================================================

The faults were run as ``signoff run signoff/NAME.toml --only faults -j 4`` on the whole build of
that commit. Each plants its fault in a copy of the project and the build and also runs the check
on a clean copy. The key memory on ``fakeram_256x128`` was first tried against sign-off's
``design`` check, which reports the RTL that no longer elaborates as an error, and sign-off counts
no error as a catch, so the withdrawn-name check stands in.

The read-back figures, the bound and the miss at the top's AHB-Lite inputs are in the integration
notes (Hand-off).

Not run
=======

The TT and FF models were not read back, only SS. The acknowledge fault was not tried against
``crossings``. No whole sign-off run was made on this build, and the partition's run of
``make own-checks`` with the new items was not repeated in full (its two new items ran alone).
