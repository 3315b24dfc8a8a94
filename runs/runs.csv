run,level,rtl,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),placement overflow,router DRC,cells,area with macros (um2),record
columns-32,score_partition,f588b02,synthesis,,,,,,15731,7780.7,column_count.rst
columns-16,score_partition,f588b02,synthesis,,,,,,11181,7160.3,column_count.rst
place-1,score_partition,48fb851,placement (SS; ideal clocks),+32.6,0.0,,,,,,score_partition_placement.rst
place-2,score_partition,48fb851,placement (SS; ideal clocks),+40.7,0.0,-6.7,0.099,,16605,8202,score_partition_placement.rst
place-3,score_partition,f588b02,placement (SS; ideal clocks),+47.6,0.0,-6.7,0.100,,16550,8212,score_partition_placement.rst
top-1,selenge_idx,f588b02,placement on partition views (SS; ideal clocks),-33.9,-1930.2,-5.4,0.100,,29048,126251,selenge_idx_placement.rst
route-1,score_partition,c010154,routed and streamed (sign-off; SS setup; hold worst corner),+45.1,0.0,+3.6,0.100,0,,8391,score_partition_routing.rst
route-2,score_partition,c010154,routed and streamed (sign-off; SS setup; hold worst corner),+47.2,0.0,+7.7,0.100,0,,8426,score_partition_routing.rst
route-3,score_partition,c010154,routed and streamed (sign-off; SS setup; hold worst corner),+57.0,0.0,+11.5,0.100,0,18755,8426,score_partition_routing.rst
route-4,score_partition,c010154,routed and streamed (sign-off; SS setup; hold worst corner),+45.4,0.0,+6.3,0.100,0,18767,8427,score_partition_routing.rst
route-5,score_partition,c010154,routed (flow; SS setup; FF hold; not adopted),+39.4,0.0,+4.9,0.100,0,17974,8349,score_partition_routing.rst
top-2,selenge_idx,099499b,placement on partition views (SS; ideal clocks),+52.3,0.0,-6.9,0.098,,26394,126137,selenge_idx_timing.rst
top-3,selenge_idx,78a1e9c,placement on partition views (SS; ideal clocks),+71.6,0.0,-10.3,0.098,,25377,126023,selenge_idx_timing.rst
top-4,selenge_idx,9c6163a,placement on partition views (SS; ideal clocks),+62.2,0.0,-10.0,0.100,,25484,126046,selenge_idx_timing.rst
drop-1,selenge_idx,9c6163a,"early static drop at TT (1.6 um at 32.4 um; 80 feed points a net): VDD 2.95%, VSS 2.85%",,,,,,,,selenge_idx_supply.rst
drop-2,selenge_idx,9c6163a,"early static drop at TT (1.6 um at 32.4 um; 160 feed points a net): VDD 1.96%, VSS 1.95%",,,,,,,,selenge_idx_supply.rst
drop-3,selenge_idx,9c6163a,"early static drop at TT (1.6 um at 16.2 um; 80 feed points a net): VDD 2.66%, VSS 2.51%",,,,,,,,selenge_idx_supply.rst
drop-4,selenge_idx,9c6163a,"early static drop at TT (1.6 um at 16.2 um; 160 feed points a net): VDD 1.60%, VSS 1.54%",,,,,,,,selenge_idx_supply.rst
drop-5,selenge_idx,9c6163a,"early static drop at TT (2.0 um at 16.2 um; 160 feed points a net): VDD 1.49%, VSS 1.39%",,,,,,,,selenge_idx_supply.rst
drop-6,selenge_idx,9c6163a,"early static drop at TT (2.0 um at 16.2 um; 310 feed points a net): VDD 1.40%, VSS 1.26%",,,,,,,,selenge_idx_supply.rst
drop-7,selenge_idx,9c6163a,"early static drop at TT (1.6 um at 16.2 um; 160 feed points a net; adopted): VDD 1.53%, VSS 1.52%",,,,,,,,selenge_idx_supply.rst
top-route-1,selenge_idx,9c6163a,routed and streamed (sign-off; SS setup; hold worst corner),+38.1,0.0,+4.8,0.100,0,41433,127162,selenge_idx_routing.rst
top-route-2,selenge_idx,9c6163a,routed and streamed (sign-off; SS setup; hold worst corner),+73.8,0.0,+7.9,0.100,0,42167,127219,selenge_idx_routing.rst
top-route-3,selenge_idx,9c6163a,routed and streamed (sign-off; SS setup; hold worst corner),+79.1,0.0,+9.7,0.100,0,36189,126751,selenge_idx_routing.rst
top-route-4,selenge_idx,9e693ae,"routed, threshold recovery (10 ps guard), whole sign-off run: structure, crossings, ir failed",+24.4,0.0,+13.8,0.100,0,37767,127233,signoff_runs.rst
drop-8,selenge_idx,9e693ae,"sign-off power and drop only, M7 pairs over the partitions' middles: VDD 2.26%, VSS 2.29%",,,,,,,,selenge_idx_supply.rst
drop-9,selenge_idx,9a441b7,"sign-off power and drop only, M7 and M9 pairs over the partitions' middles: VDD 1.59%, VSS 1.58%",,,,,,,,selenge_idx_supply.rst
top-route-5,selenge_idx,90ef43b,"routed, threshold recovery (10 ps guard), whole sign-off run: passed but for levels and record",+3.3,0.0,+9.7,0.100,0,40687,127413,signoff_runs.rst
route-4,score_partition,aa0b828,"rebuilt, same DEF; whole sign-off run: SIGNOFF PASS",+45.4,0.0,+6.3,0.100,0,18767,8427,signoff_runs.rst
top-route-6,selenge_idx,1990534,"routed, threshold recovery (30 ps guard), whole sign-off run: SIGNOFF PASS",+23.1,0.0,+9.7,0.100,0,40679,127413,signoff_runs.rst
top-timing-1,selenge_idx,9c6163a,"layout of 9f42a06 rebuilt; flow on its own extraction (two corners) +49.0 ps against sign-off's slack run",+23.1,0.0,+9.7,,,,,timing_correlation.rst
route-timing-1,score_partition,9c6163a,"routed, extracted as sign-off extracts, one corner a session: flow +45.1 ps, sign-off slack run",+45.4,0.0,+6.3,,,,,timing_correlation.rst
top-timing-2,selenge_idx,9c6163a,"routed, extracted as sign-off extracts, one corner a session, recovery guard 1 ps: flow +12.0 ps, sign-off slack run",+18.9,0.0,+11.0,,,40472,,timing_correlation.rst
gds-1,score_partition,389cc8f,"GDS streamed twice from route-4's DEF, zero time stamps: byte for byte equal (SHA-256 58bce7ed...)",,,,,,,,gds_reproducible.rst
gds-2,selenge_idx,389cc8f,"GDS streamed twice from one routed DEF, zero time stamps: byte for byte equal (SHA-256 256d3dc1...)",,,,,,,,gds_reproducible.rst
drop-10,selenge_idx,9e693ae,"early static drop at TT on the tree of top-route-4's grid, 46.08 mW a partition drawn at every via of its straps: partitions VDD 0.81%, VSS 0.80%; worst cells 2.16%, 1.81%",,,,,,,,selenge_idx_supply.rst
drop-11,selenge_idx,9e693ae,"early static drop at TT on the tree of top-route-4's grid, 46.08 mW a partition drawn at its strap middles: VDD 3.04%, VSS 2.93%",,,,,,,,selenge_idx_supply.rst
drop-12,selenge_idx,f52e446,"early static drop at TT on the adopted grid, 46.08 mW a partition drawn at every via of its straps: partitions VDD 0.97%, VSS 1.00%; worst cells 2.13%, 2.31%",,,,,,,,selenge_idx_supply.rst
drop-13,selenge_idx,f52e446,"early static drop at TT on the adopted grid, 46.08 mW a partition drawn at its strap middles: partitions VDD 1.98%, VSS 1.98%; worst cells 2.09%, 2.27%",,,,,,,,selenge_idx_supply.rst
drop-14,selenge_idx,f52e446,"early static drop at TT on the adopted grid, 65 mW a partition drawn at its strap middles: VDD 2.79%, VSS 2.79%",,,,,,,,selenge_idx_supply.rst
top-clock-1,selenge_idx,9c6163a,"routed at f52e446, sign-off slack, clocks and electrical: core_clk at 595.4 ps (SS), 7,103 hold buffers",+23.1,0.0,+9.7,0.100,0,40687,127413,selenge_idx_clock.rst
top-clock-2,selenge_idx,9c6163a,"clock tree (placement estimate): root BUFx24, 118 um between buffers; registers at 672.6 ps (SS)",+39.2,0.0,+15.0,0.100,,,,selenge_idx_clock.rst
top-clock-3,selenge_idx,9c6163a,"clock tree (placement estimate): sink clusters of 32 within 60 um; registers at 683.1 ps (SS)",+62.0,0.0,+15.0,0.100,,,,selenge_idx_clock.rst
top-clock-4,selenge_idx,9c6163a,"clock tree (placement estimate): the tree builder's own gate copies; registers at 644.4 ps (SS)",+48.2,0.0,+15.0,0.100,,,,selenge_idx_clock.rst
top-clock-5,selenge_idx,9c6163a,"clock tree only (placement estimate): own taps built net by net; registers 462 to 570 ps (SS), skew 166 ps",,,,0.100,,,,selenge_idx_clock.rst
top-clock-6,selenge_idx,9c6163a,"clock tree (placement estimate): own chained trunk on the spine; registers at 506.1 ps (SS), skew 202 ps",+41.7,0.0,+15.0,0.100,,,,selenge_idx_clock.rst
top-clock-7,selenge_idx,9c6163a,"clock tree (placement estimate): six spine taps alone; registers at 642.2 ps (SS)",+49.6,0.0,+15.0,0.100,,,,selenge_idx_clock.rst
top-clock-8,selenge_idx,9c6163a,"clock tree (placement estimate): one gate copy for each area; registers at 460.7 ps (SS)",+58.7,0.0,+15.0,0.100,,,,selenge_idx_clock.rst
top-clock-9,selenge_idx,9c6163a,"clock tree (placement estimate): gate copies and six spine taps; registers at 424.7 ps (SS)",+62.0,0.0,+15.0,0.100,,,,selenge_idx_clock.rst
top-clock-10,selenge_idx,9c6163a,"routed, gate copies, spine taps, LVT tree; sign-off slack, clocks and electrical: core_clk at 431.1 ps (SS), 1,997 hold buffers",+26.5,0.0,+13.1,0.100,0,33589,126866,selenge_idx_clock.rst
top-route-7,selenge_idx,f52e446,"rebuilt unchanged as the reference of the scan chains, routed and streamed (flow's own 9_route; SS setup; hold worst corner): chain 16 of 6,647 flops",+48.9,0.0,+1.0,0.098,0,40687,127413,selenge_idx_scan_chains.rst
top-route-8,selenge_idx,6f718f6,"five core chains of 1,329 and 1,330 flops in bands, routed and streamed; sign-off slack and electrical PASS (SS setup; hold worst corner); own port clock check fails",+40.4,0.0,+7.8,0.100,0,38134,127294,selenge_idx_scan_chains.rst
top-route-9,selenge_idx,6f718f6,"five core chains by the shared stitch's vertical strips, not adopted, routed and streamed (flow's own 9_route; SS setup; hold worst corner)",+39.5,0.0,-0.8,0.100,0,40311,127369,selenge_idx_scan_chains.rst
top-route-10,selenge_idx,6f718f6,"top-route-8 with 2.7 um stitch columns, not adopted, routed and streamed (flow's own 9_route; SS setup; hold worst corner); own port clock check fails",+75.2,0.0,+7.9,0.100,0,38169,127319,selenge_idx_scan_chains.rst
handoff-1,both,13adb5f,"hand-off views of both levels; the partition's SS model read back within 3.74 ps, the top's 29 of 1,205 port times beyond the bound (up to 34.6 ps at AHB-Lite inputs)",,,,,,,,handoff.rst
hold-1,selenge_idx,9c6163a,"hold buffers of top-timing-2 by class: 6,721 buffers before 4,190 endpoints, 3,044 on the query buffer's copies",+18.9,0.0,+11.0,,,40472,,selenge_idx_hold.rst
hold-2,selenge_idx,e56ad67,"gate copies, spine taps, five core chains, hold margin 15 ps: 1,913 hold buffers before 1,016 endpoints",,,,,,,,selenge_idx_hold.rst
hold-3,selenge_idx,e56ad67,"as hold-2 with the top's hold margin at 10 ps: 1,705 hold buffers before 641 endpoints; flow setup +21.0 ps, hold +8.8 ps (FF)",,,,,,,,selenge_idx_hold.rst
top-clock-11,selenge_idx,e56ad67,"delay cells in front of partitions' clock pins (five trials, scratch builds): own port clock check still fails its boundary items by 3 to 34 ps",,,,,,,,selenge_idx_clock.rst
top-route-11,selenge_idx,e56ad67,"gate copies, spine taps, five core chains, hold margin 10 ps, sign-off's extraction; whole sign-off run --record at 4b60df8: SIGNOFF PASS; own port clock check fails",+21.7,0.0,+8.7,0.100,0,33115,126481,signoff_runs.rst
route-5,score_partition,9c6163a,"zero GDS time stamps, floorplan utilization report, faults; whole sign-off run --record at 4b60df8: SIGNOFF PASS",+45.4,0.0,+6.3,0.100,0,18767,8367,signoff_runs.rst
release-1,score_partition,9c6163a,"make signoff SIGNOFF_ARGS=--release on a fresh clone of 3e662e7: SIGNOFF PASS; DRC --seed 2 passes",+45.4,0.0,+6.3,0.100,0,18767,8367,release.rst
release-1,selenge_idx,e56ad67,"make signoff SIGNOFF_ARGS=--release on a fresh clone of 3e662e7: SIGNOFF PASS; DRC --seed 2 passes; own port clock check and top view read-back fail (pending)",+21.7,0.0,+8.7,0.100,0,33115,126481,release.rst
handoff-2,both,985e036,"both levels rebuilt, hand-off built; with a D input for each launching register of the read-back wrapper both levels read back within the bound at SS, TT, FF and in the shift mode (top before: 31 of 1,221 port times at SS, 28 at FF)",,,,,,,,selenge_idx_views.rst
eco1-trial,selenge_idx,ecad37f,"ECO 1 stage on the routed top of release 1.0, trial sign-off runs without DRC: the first failed grid and ir (supply pins of fill and new cells on no net), fixed; the second passed the checks it ran",+21.4,0.0,+8.7,,0,33131,126482,selenge_idx_eco1.rst
eco1,selenge_idx,ecad37f,"ECO 1: 23 cells added, 7 removed, 0 resized or moved, 55 nets routed again; whole sign-off run of selenge_idx_eco1 --record at a38894b: SIGNOFF PASS; own port clock check fails (pending)",+21.4,0.0,+8.7,,0,33131,126482,selenge_idx_eco1.rst
release-2,both,ecad37f,"make signoff SIGNOFF_ARGS=--release on a fresh clone of a38894b: score_partition SIGNOFF PASS; selenge_idx_eco1 passes all but record (no row in runs/signoff.csv yet); own checks and hand-off checks pass but port clocks (pending); second DRC draw of the ECO top passes",+21.4,0.0,+8.7,,0,33131,126482,release_1.1.rst
release-3,both,ecad37f,"release 1.1: make signoff SIGNOFF_ARGS=--release on a fresh clone of f9cc610 (57.9 min): SIGNOFF PASS score_partition and selenge_idx_eco1; release 1.0 files rebuilt byte for byte; views read back at SS, TT, FF and shift; own port clock check fails (pending); handoff-check passes",+21.4,0.0,+8.7,,0,33131,126482,release_1.1.rst
breakdown-1,both,ecad37f,"power, placed cells and hold buffers of release 1.1 by unit and kind (make breakdown) from the whole sign-off runs: 46.08 mW a partition (32.0 mW of it the macro estimate), 381.8 mW the slice with 13.2 mW of the top's own cells (6.8 mW repair buffers); placed cells 18,767 and 33,131 as sign-off counts them; endpoints served by hold buffers end 12.7 ps or more above their need at FF; each check fails on a spoiled input (make test-breakdown)",,,,,,,,breakdown_1.1.rst
readback-sta-1,both,ecad37f,"views of release 1.1 read back in the router's timer and in OpenSTA; the level's SPEF written at the wrapper's level: OpenSTA's misses at the top go from 40 of 1,221 port times (up to 21.6 ps) to 12 (ahb_hwdata[5:0], joint switching, view on the safe side), the partition's from 35 of 870 to none; the router's timer passes every case, largest 1.46 ps",,,,,,,,views_readback_opensta.rst
r12-part-1,score_partition,ecad37f,"release 1.2 flow: hold margin 5 ps on estimates, hold buffers removed after detailed routing where the extracted slack allows, then repair on estimated wires: 1,048 hold buffers, 254 removed and 449 added",,,+11.4,,,,,release_1.2_layout.rst
r12-part-2,score_partition,ecad37f,"as r12-part-1 with the repair on a new extraction: 446 added; the router's padding of endpoints that meet the margin found as the cause (RSZ-9495)",,,,,,,,release_1.2_layout.rst
r12-part-3,score_partition,ecad37f,"padding off, final hold margin 6 ps: 559 hold buffers, hold +6.8 ps SS",,,+6.1,,,,,release_1.2_layout.rst
r12-part-4,score_partition,ecad37f,"final hold margin 8 ps: 616 hold buffers, hold +10.1 ps SS",,,+8.1,,,,,release_1.2_layout.rst
r12-part-5,score_partition,ecad37f,"power recovery at global route: 1,079 cells resized, 92 cones rebuilt, 0.04 mW saved on the power estimate; not adopted",,,,,,,,release_1.2_layout.rst
r12-part-6,score_partition,ecad37f,"hold repair with the HB hold cells alone: 277 hold buffers, hold +10.0 ps SS; the layout of release 1.2",+45.5,0.0,+8.1,,0,,,release_1.2_layout.rst
r12-top-1,selenge_idx,ecad37f,"release 1.2 top flow: tree skew 40 ps, hold margin 5 ps on estimates and 3 ps after routing, padding off: 918 hold buffers; port clocks query +24.0, refill +33.7, score +29.5 ps",,,+3.8,,,,,release_1.2_layout.rst
r12-top-2,selenge_idx,ecad37f,"tree skew 15 ps: port clocks query +26.5, refill +30.1, score +16.2 ps; latency 497.6 ps SS",,,,,,,,release_1.2_layout.rst
r12-top-3,selenge_idx,ecad37f,"skew 40 ps, no crosstalk buffering, partitions' pins set to the level's mean after detailed routing: query +21.2, refill +22.4, score +12.3 ps; top's own cells 11.70 mW estimated",,,,,,,,release_1.2_layout.rst
r12-top-4,selenge_idx,ecad37f,"as r12-top-3 with skew 15 ps: query +27.8, refill +17.8, score +20.1 ps",,,,,,,,release_1.2_layout.rst
r12-top-5,selenge_idx,ecad37f,"pins set last, to the middle of their boundary registers, one pass: query +21.7, refill -12.6, score -18.5 ps",,,,,,,,release_1.2_layout.rst
r12-top-6,selenge_idx,ecad37f,"as r12-top-5 in two passes: query +18.6, refill -13.0, score -18.4 ps; 1,002 hold buffers; flat hold at FF fails by 3.0 ps at the west inputs",,,+3.7,,,,,release_1.2_layout.rst
r12-top-7,selenge_idx,ecad37f,"HB hold cells beside BUFx2, final hold margin 10 ps: 1,194 hold buffers; flat hold -0.2 ps at FF against +8.5 ps for the top alone",,,+8.5,,,,,release_1.2_layout.rst
r12-top-8,selenge_idx,ecad37f,"HB hold cells alone, final hold margin 12 ps: 718 hold buffers; port clocks query +15.4, refill -15.1, score -16.2 ps; flat timing passes (hold +4.7 ps FF); the layout of release 1.2",+14.6,0.0,+11.0,,0,,,release_1.2_layout.rst
readback-sta-2,both,ecad37f,"views of release 1.2 read back in OpenSTA: the partition passes SS, TT and FF; the top misses only ahb_hwdata[5:0] (12 of 1,221 port times, up to 16.9 ps of hold at SS, view on the safe side); the shift mode does not compare in OpenSTA",,,,,,,,views_readback_opensta.rst
sign-off-r12-1,both,ecad37f,"whole sign-off runs with --record on r12-part-6 and r12-top-8 at 24305d3 and 2a0ab6c: score_partition_r12 fails only faults (large files missing from sign-off's copy; mended, faults alone then pass 3 of 3); selenge_idx_r12 fails only levels (the partition's run) and the power goal (378.08 mW against 362.7); placed cells 17,676 and 27,406",+20.4,0.0,+11.0,,0,27406,,release_1.2.rst
release-4,both,ecad37f,"release 1.2: make signoff SIGNOFF_ARGS=--release on a fresh clone of 85cf8f7 (105.3 min): SIGNOFF PASS score_partition_r12; selenge_idx_r12 fails only goals (power 378.08 mW against 362.7, open); every own check passes; releases 1.0 and 1.1 rebuilt byte for byte; handoff-check passes; a first run at 8e667ed gave the same verdicts and figures",+20.4,0.0,+11.0,,0,27406,,release_1.2.rst
grade-part-1,score_partition,ecad37f,"1.1 GHz grade study: release 1.2's flow at 909 ps to the clock tree stage, views written there; worst in the dot product; SLVT 4.59%; stage log hold at FF",+36.1,0.0,+5.3,,,,,grade_1100mhz_timing.rst
grade-top-1,selenge_idx,ecad37f,"1.1 GHz grade study: the top at 909 ps to the clock tree stage on grade-part-1's views; worst in the batch sorter, merger +53.1 ps; SLVT 26.70%; latency 540.3 ps SS against 454; stage log hold at FF",+51.7,0.0,+5.2,,,,,grade_1100mhz_timing.rst
grade-ref-part-1,score_partition,ecad37f,"reference for the grade study: grade-part-1's flow at 1.0 ns (G_PERIOD_PS=1000); SLVT 4.03%; stage log hold at FF",+49.0,0.0,+5.1,,,,,grade_1100mhz_timing.rst
grade-ref-top-1,selenge_idx,ecad37f,"reference for the grade study: grade-top-1's flow at 1.0 ns; SLVT 18.27%; latency 507.5 ps SS",+64.5,0.0,+5.4,,,,,grade_1100mhz_timing.rst
grade-study-1,both,ecad37f,"flat timing of grade-part-1 and grade-top-1 at the tree stage on estimated wires: setup +36.1 ps SS, hold -15.9 ps FF at the west data registers (hold is repaired after routing); boundary 68.3% of the cycle ahead of the partitions' inputs; port clocks +48.0/+43.7/+44.9 ps before alignment",+36.1,0.0,-15.9,,,,,grade_1100mhz_timing.rst
grade-bench-0,both,ecad37f,"release 1.2's bench on release 1.2's RTL at 0.909 ns: every run passes but report_order, whose sweep misses a fifth of the fabric cycle at P+1 and P+2; with ECO 1's own fault planted, fabric_report misses it at 0.909 ns and catches it at 1.0 ns",,,,,,,,grade_1100mhz_bench.rst
grade-bench-1,both,ecad37f,"make grade-bench with the grade's bench patch: lock, design, bench (16 of 16 top, 15 of 15 partition) and coverage (100% lines and branches) pass at 909 and 1000 ps at both levels; 2.000 tokens per cycle, latency 25",,,,,,,,grade_1100mhz_bench.rst
grade-bench-2,selenge_idx,ecad37f,"report_order alone at 0.8, 0.909, 1.0 and 1.25 ns, three drifts and four phases each: 12 of 12 pass at every period; the whole list at 0.909 and 1.0 ns; fault variants fail (scratch descriptions, sign-off's bench check)",,,,,,,,grade_1100mhz_bench.rst
grade-faults-1,both,ecad37f,"make grade-faults: the one-sided acknowledge fault (caught by crossing) and ECO 1's repeated report (caught by fabric_report) at 909 and 1000 ps at both levels, 2 of 2 each",,,,,,,,grade_1100mhz_bench.rst
grade-route-1,both,ecad37f,"release 1.2's whole flow at 909 ps, unchanged, on the routed partition's views (measurement, not closure): partition +60.4 ps SS, hold +7.3 ps FF, SLVT 8.17%; top +18.5 ps SS at the west port, hold +9.4 ps FF, SLVT 0.85%, 26,923 cells; flat setup +20.8 ps, flat hold -1.9 ps FF at the west inputs; port clock check passes; latency 549.4 ps SS against 454",+18.5,0.0,+9.4,,,26923,,grade_1100mhz_timing.rst
rebuild-r12-1,both,ecad37f,"release 1.2 rebuilt on a clean clone of 85cf8f7 with an empty build folder, 8 threads (6.1 min): eco/release_1.2.sha256 written from its sixteen files (both levels' netlists, DEFs, GDS, views), SPEF left out; top +14.6 ps setup at SS and +11.0 ps hold at FF as in r12-top-8",,,,,,,,release_1.2.rst
rebuild-r12-2,both,ecad37f,"make check-release-1.2 on a clean clone of b212561 with an empty build folder (6.9 min): 16 of 16 files equal; a spoiled 9_threshold.def and a spoiled checksum line each fail; make GRADE=1100mhz check-releases then passes releases 1.0, 1.1 and 1.2",,,,,,,,release_1.2.rst
grade-close-1,both,ecad37f,"release 1.2's flow at 909 ps on the grade's committed constraints (fb50ab1), files as grade-route-1: partition +60.4 ps SS; top +18.5 ps SS, hold +9.4 ps FF",+18.5,0.0,+9.4,,,26923,,grade_1100mhz_closure.rst
grade-signoff-1,both,ecad37f,"sign-off on grade-close-1: the partition's whole run fails goals on its die (15209 um2 against 15172; the floorplan sized it from the larger netlist), every other check it reached passes; the top's timing checks pass (setup +18.2 ps, hold +9.2 ps, clocks 16 of 16), core_clk latency 549.3 ps against the own bound of 454",+18.2,,+9.2,,,,,grade_1100mhz_closure.rst
grade-tree-1,both,ecad37f,"the top's tree stage on grade-close-1's placement: latency 555.9 ps (mean of late and early); no useful skew 555.9; trunk fed at the spine's middle 519.8 (RVT taps) and 517.8 (LVT taps); trunk straight from the pin 531.5; the partition's tree 219-229 ps RVT, 182-191 LVT, 152-166 SLVT",,,,,,,,grade_1100mhz_closure.rst
grade-close-2,both,ecad37f,"eab9157: partition core fixed at release 1.2's, budgets 72% and 50%, SLVT trees, the top's trunk: tree stage 424.0 ps (419.0 without the trunk); partition routed +43.9 ps SS before hold recovery",,,,,,,,grade_1100mhz_closure.rst
grade-close-3,selenge_idx,ecad37f,"7c6bc7e, trunk taken out: routed top +8.7 ps SS, hold +3.0 ps FF; port clock check fails (boundary +22.0/-21.0/-21.2 ps against 17.3, spread 42.2 against 36.4); latency 455.6 ps (level mean): the threshold recovery had swapped 440 of 508 tree buffers to LVT",+8.7,0.0,+3.0,,,,,grade_1100mhz_closure.rst
grade-skew-1,selenge_idx,ecad37f,"grade-close-3 with a skew limit of 10 ps (same tree, 15.1 ps is the tree builder's floor), 25 ps (latency 420.8 ps, port registers spread 63.1 ps), -apply_ndr full (same result) and repair_clock_tree on the routed top (round undone, 48.0 against 47.5 ps of skew)",+21.0,0.0,+5.9,,,,,grade_1100mhz_closure.rst
grade-close-4,selenge_idx,ecad37f,"92a5b39, the top's threshold recovery leaves the tree as built: routed top +21.0 ps SS, hold +12.1 ps FF; latency 417.9 ps (level mean); port clock check passes (+11.7/+11.3/-10.0 ps, spread 21.4 ps); flat timing setup +20.8 ps SS, hold +8.3 ps FF",+21.0,0.0,+12.1,,,27241,,grade_1100mhz_closure.rst
sign-off-g13-1,both,ecad37f,"whole sign-off runs with --record on grade-close-4 (partition at 7c6bc7e, 25 min; top at 92a5b39, 39.9 min): SIGNOFF PASS score_partition_1100mhz (29 passed) and selenge_idx_1100mhz (30 passed); core_clk latency 417.9 ps at the top, 139.2 ps in the partition; slice power 415.6 mW; every own check passes",+21.4,0.0,+12.0,,0,27241,,grade_1100mhz_closure.rst
release-5,both,ecad37f,"release run of release 1.3 on a clean clone of f85ac99 with an empty HOME, 8 threads: make GRADE=1100mhz signoff SIGNOFF_ARGS=--release (69.1 min, exit 0): SIGNOFF PASS score_partition_1100mhz (30 passed) and selenge_idx_1100mhz (31 passed), every own check, releases 1.0, 1.1 and 1.2 rebuilt byte for byte; make GRADE=1100mhz handoff handoff-check (49 s) passes; layouts equal sign-off-g13-1's",+21.4,0.0,+12.0,,0,27241,,release_1.3.rst
r14-base-1,both,ecad37f,"release 1.4's base (make RELEASE=1.4, 59044e1): spare stage at both levels (partition 130 cells in 10 groups, top 513 in 27), the partition's inputs driven by a BUFx4 loaded to 181 ps; partition routed +10.4 ps SS, top 9_threshold +21.0 ps SS, hold +12.1 ps FF; make input-model-check passes (worst pin alone 11.8 ps below flat at the budget), its test fails on release 1.3's SDC",+21.0,0.0,+12.1,,0,28434,,release_1.4_layout.rst
eco2-bench-1,selenge_idx,59044e1,"ECO 2's bench with the RTL assertion count_snapshot_held: lock, design, bench 16 of 16 and coverage (898 of 898 lines, 269 of 269 branches) pass at 909 and 1000 ps; test-eco2-bench: release 1.3's enable fails the count reset run and list_cut on the assertion alone",,,,,,,,eco2_bench.rst
r14-eco2-1,selenge_idx,579e39b,"ECO 2 on r14-base-1's routed top: spare_north_2_0's NAND2 and NOR2 beside the request and acknowledge flops, 7 nets routed with every other wire held and spliced into the base's DEF; SS +21.0 ps, FF hold +11.9 ps (flow). The first choice, the group nearest the gate, failed sign-off's slew limit at 10 pins (343.5 ps against 320)",+21.0,0.0,+11.9,,0,28434,,release_1.4_layout.rst
sign-off-r14-1,both,ecad37f,"whole runs with --record: SIGNOFF PASS score_partition_r14 (29 passed, setup +9.9 ps, hold +7.9 ps, 50.33 mW) and selenge_idx_r14 (30 passed, +21.5 / +11.9 ps, 422.3 ps, 416.35 mW); selenge_idx_eco2 passed every check but faults (frozen 6 of 6, goals 9 of 9: 0 cells added, moved or resized, 7 nets rerouted), whose two ECO 1 faults rebuilt the grade's sources",+21.5,0.0,+11.9,,0,28434,,release_1.4_layout.rst
readback-sta-3,both,579e39b,"release 1.4's views read back in OpenSTA (partition of the base, top after ECO 2): the partition agrees at every port at SS, TT and FF; the top at every port but ahb_hwdata[5:0] (12, 12 and 10 port times), up to 9.7 ps less setup and 16.4 ps less hold at SS in OpenSTA; the shift mode does not compare",,,,,,,,release_1.4.rst
eco2-faults-1,selenge_idx,fefeb3e,"signoff run --only faults on ECO 2 after its two ECO 1 faults build ECO 2's sources: faults 5 of 5 passed (the withdrawn macro, both ECO 1 faults, release 1.3's snapshot enable, the broken scan chain)",,,,,,,,release_1.4_layout.rst
release-6,both,ecad37f,"release run of release 1.4 on a clean clone of fefeb3e with an empty HOME, 7 threads a run: make RELEASE=1.4 signoff SIGNOFF_ARGS=--release (96.0 min beside CI, exit 2): SIGNOFF PASS score_partition_r14 (30 passed), selenge_idx_r14 (31) and selenge_idx_eco2 (32), releases 1.0 to 1.3 rebuilt byte for byte, every own check but the breakdown, which knew no kind for the spare cells (kinds/names, fixed in 1c0dfb2); make RELEASE=1.4 handoff handoff-check (70 s) passes; layouts equal the project build's",+21.5,0.0,+12.1,,0,28434,,release_1.4.rst
ci-14,both,fefeb3e,".ci/run on a clean clone of fefeb3e with an empty HOME, beside release-6: test: every check passed, 45.1 min",,,,,,,,release_1.4.rst
release-7,both,ecad37f,"release run of release 1.4 on a clean clone of 1c0dfb2 with an empty HOME, 7 threads a run: make RELEASE=1.4 signoff SIGNOFF_ARGS=--release (86.9 min, exit 0): SIGNOFF PASS score_partition_r14 (30 passed), selenge_idx_r14 (31) and selenge_idx_eco2 (32), every own check, releases 1.0 to 1.3 rebuilt byte for byte; make RELEASE=1.4 handoff handoff-check (63 s) passes; layouts equal release-6's",+21.5,0.0,+12.1,,0,28434,,release_1.4.rst
