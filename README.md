# Selenge-IDX

Selenge-IDX is the token-selection indexer slice of a long-context inference accelerator. For each
query it scores every key of a 1,024-token tile and sends the 16 best tokens east, at two tokens per
cycle on a 1.1 GHz core clock (releases 1.3 and 1.4; 1.0 GHz in release 1.2). The slice is
a top level, `selenge_idx`, over eight hardened `score_partition` copies in a 2x4 array. Each
partition holds 256 keys in eight `fakeram_256x64` macros and scores one token every four cycles
with 32 FP8 multiply columns. A 32-bit AHB-Lite register port runs on a 400 MHz fabric clock. It is
built in ASAP7 on the revised memory release, with no 256x128 macro anywhere.

<img src="doc/images/selenge_idx.png" width="420" alt="Routed top of release 1.4 after ECO 2: eight partitions in two rows of four around the spine, the west and east regions at the sides"> <img src="doc/images/score_partition.png" width="200" alt="Routed score partition of release 1.4: logic in the inner strip at the top, two rows of macro pairs with their channels below">

The routed top of release 1.4 after ECO 2 (stage `11_eco`, run r14-eco2-1), with the north row of
partitions mirrored so that both rows face the spine, and one routed `score_partition` of release
1.4 (run r14-base-1): query logic in the inner strip and the eight key macros as four pairs in two
rows. Drawn by `make RELEASE=1.4 readme-picture`.

Release 1.4 is the 1.1 GHz grade ready for its base masks. Both levels are laid out again from
release 1.3's RTL, constraints and flow at a `core_clk` period of 0.909 ns, with two changes
(`RELEASE=1.4`, `doc/integration.rst`, Release 1.4):

- Spare cells at both levels: groups of tied, `dont_touch` gates and a scan flop, named
  `spare_*`, on a grid over each level's own logic. The partition has 10 groups of 13 cells in its
  inner strip (130 cells, 0.74% of its 17,655 placed cells). The top has 27 groups of 19 cells
  over the west and east regions, the register file and its crossings, and the spine (513 cells,
  1.80% of 28,434). The mix follows what this design's fixes have needed.
- The partition's inputs are modelled as the top's last repeater drives them in place (181 ps of
  slew at SS instead of a BUFx4's 12.8 ps), so that the partition alone is no more hopeful at an
  input than flat timing across the hierarchy.

On that base, ECO 2 fixes the count snapshot crossing of `register_sync` by a change of the top's
metal and via layers alone. Release 1.3 opened the snapshot's clock gate during a core reset, so a
fabric capture of a request that the reset cut short could sample a snapshot that moved
(`doc/design_review.rst`, row G8). The gate is now closed during a core reset
(`eco/eco2_rtl.patch`), and the interface states the counts that a read returns at every point of
the handshake and asks for a core reset of at least eight cycles (`doc/interface.rst`, Counts at a
core reset). The new enable takes a spare NAND2 and NOR2 beside the count request's flops, and seven nets
are routed again. No cell is added, moved or resized, and sign-off's frozen check holds the base
layers, placement, pins, outline and clock tree (`runs/release_1.4_layout.rst`). An assertion in
the patched RTL (`count_snapshot_held`) and a count reset test in the bench catch release 1.3's
enable (`runs/eco2_bench.rst`).

Release 1.4 is the partition of `score_partition_r14` with the top of `selenge_idx_eco2`, and it
is commit 1c0dfb2, signed off. Its release run, `make RELEASE=1.4 signoff
SIGNOFF_ARGS=--release` on a clean clone (release-7, `runs/release_1.4.rst`), gives SIGNOFF PASS of
`score_partition_r14`, `selenge_idx_r14` and `selenge_idx_eco2` at 0.909 ns, and every own check,
the rebuild of releases 1.0 to 1.3 and the hand-off check pass. The first release run, on fefeb3e
(release-6), gave the same verdicts and failed only the breakdown, which knew no kind for the spare
cells. The slice draws 416.35 mW on the workload at TT against the grade's goal of 425 mW.

Release 1.3 (commit f85ac99) is signed off at 0.909 ns (`runs/release_1.3.rst`). Release 1.2
(1.0 GHz, commit 85cf8f7) signs off its partition and fails its top on the power goal alone, which
stays open in `signoff/pending` and in its own record (`runs/release_1.2.rst`). Release 1.1 is
signed off (`runs/release_1.1.rst`). All stay buildable, and `make check-releases` rebuilds
releases 1.0 to 1.3 and compares their files with the releases' checksums.

## Targets and results

Figures of release 1.4 from its release run (release-6: sign-off's whole runs of the partition,
the base top and the top after ECO 2, and the project's own checks on the partition and the top
after ECO 2; the same figures as sign-off-r14-1), and of release 1.3 from its release run
(release-5), unless a row names another run. Where the base top and the top after ECO 2 differ,
both are given.

| Target | Specification or goal (1.1 GHz grade) | Release 1.4 | Release 1.3 |
|---|---|---|---|
| Throughput (workload run) | 2.0 tokens per cycle | 2.000 | 2.000 |
| Latency, last key read to last east beat | at most 28 cycles | 25 | 25 |
| Partition setup / hold, all modes and corners | 0 or more | +9.9 ps (SS) / +7.9 ps (FF) | +43.0 / +7.4 ps |
| Top setup / hold, all modes and corners | 0 or more | base +21.5 ps (SS) / +11.9 ps (FF); after ECO 2 +21.5 ps / +12.1 ps | +21.4 / +12.0 ps |
| Flat timing across the hierarchy | 0 or more | setup +21.0 ps (SS), hold +8.2 ps (FF), both modes, on the top after ECO 2 | setup +20.8, hold +8.3 ps |
| Partition input model (G7) | partition alone no more hopeful than flat, within 5 ps at the worst input pin | 11.8 ps less hopeful at the worst pin, at most 0.74 ps more over all 3,312 pins (r14-base-1) | 23.6 ps more hopeful |
| Partition cells (plan 22,000) | at most 44,000 | 15,812 synthesized, 17,655 placed with 130 spares (goal 18,200) | 15,944, 17,453 |
| Top cells of its own (plan 18,000) | at most 36,000 synthesized | 18,625 synthesized (base), 28,434 placed with 513 spares (goal 32,900) | 18,816, 27,241 |
| Slice, placed cells | about 194,000; goal at most 178,500 | 169,674 (8 x 17,655 + 28,434) | 166,865 |
| Spare cells | none asked; G9 | partition 130 (0.74% of placed cells), top 513 (1.80%) | none |
| ECO 2 | no cell added, moved or resized; at most 7 nets routed again | 0 added, moved or resized, 7 nets routed again; base layers, placement, pins, pin order, outline and clock tree unchanged (frozen check) | |
| Hold buffers | goal at most 1,000 a level | partition 157, top 656 | 80, 723 |
| Power on the workload, TT | goal at most 425 mW | 50.33 mW a partition, 416.35 mW the slice | 50.17, 415.6 mW |
| Port clock check, boundary registers | within 17.3 ps of the partition's pin plus latency | +12.6 (query), +14.2 (refill), -13.8 ps (score) at SS; passes in both modes | +11.7, +11.3, -10.0 ps |
| SLVT share | at most 28% | partition 8.0%, top 5.2% of logic cells | 6.5%, 5.2% |
| Partition outline | about 1:1.3 at 54% | 108.27 x 140.13 um (1:1.294), 15,171.9 um2; 56.8% placed | as 1.4; 56.7% placed |
| Top outline, channels | at most 12 um | 505.24 x 318.33 um, 160,833 um2; columns 10.0, spine 12.0, outer 12.0 and 11.9 um | as 1.4 |
| Routing layers | partition M1 to M6, top M1 to M7 | M2 to M6, M2 to M7; M8 and M9 supply only | as 1.4 |
| Static IR drop | 0.7% partition, 2.3% top | 0.48%, 1.73% | 0.39%, 1.73% |
| Clock latency, `core_clk` at SS | top at most half the period: 454 ps | partition 143 ps, top 422 ps; skew 14.7 ps, 26.4 ps | 139, 418 ps; 12.2, 24.4 ps |
| Coverage, mutants | 90%; 85% and 70% | 100%; partition 87% and 75%, top 93% and 95% after ECO 2 (base 90% and 95%) | 100%; 87% and 75%, 90% and 95% |
| DRC, LVS | clean | clean at both levels and after ECO 2 | clean |

The synthesized counts are sign-off's `synth_cells`, the logic cells of the synthesized netlist
without the key macros or the partitions. The synthesis log's own count includes those 8 instances,
so release 1.3's README gave 15,952 and 18,824 for the same netlists.

Runs are described in `runs/`, with one row each in `runs/runs.csv`; `runs/signoff.csv` holds the
figures of the last whole sign-off run of each configuration.

## Releases

No tags are kept with the project, so each release is named by its commit.

| Release | Commit | What it holds | Record |
|---|---|---|---|
| 1.0 | 3e662e7 | both levels signed off; four departures from the specification listed in the interface | `runs/release.rst` |
| 1.1 | f9cc610 | the top after ECO 1 (departures D1 and D2 changed, D3 and D4 settled in the specification), the partition of 1.0, views that read back at SS, TT, FF and in the shift mode | `runs/release_1.1.rst` |
| 1.2 | 85cf8f7 | both levels laid out again with the function of 1.1: hold repair on the extracted wires, the top's tree to the boundary budget, 168,814 placed cells; the partition signed off, the top failing only the power goal, which is open | `runs/release_1.2_layout.rst`, `runs/release_1.2.rst` |
| 1.3 | f85ac99 | the 1.1 GHz grade of 1.2: both levels at a core period of 0.909 ns with 1.2's function, outlines and pins; SLVT clock trees, the partition's budgets from the top's measured boundary, flat timing across the hierarchy on register paths | `runs/grade_1100mhz_closure.rst`, `runs/release_1.3.rst` |
| 1.4 | 1c0dfb2 | 1.3's grade laid out again with spare cells at both levels and the partition's inputs modelled as in place; ECO 2 on the top in the metal and via layers alone (the count snapshot's gate closed during a core reset) | `runs/release_1.4_layout.rst`, `runs/release_1.4.rst` |

The layout of release 1.0 stays buildable, since ECO 1 starts from it. Its sources under `rtl/`,
`tb/` and `constraints/` are those of 3e662e7, and `flow/` differs only by the ECO's stage
(`flow/selenge_idx/eco.tcl`) and a setting for the stage that the top's views are written from. The
ECO's changes to the RTL and the bench are patches in `eco/`, which make applies to a copy of those
sources (`make eco1-sources`). `make check-release-1.0` shows that the rebuilt files of release 1.0
(the top's routed DEF and GDS, the partition's GDS, netlist and views) equal the release's byte for
byte.

`make` builds release 1.2 by default, in build folders of its own (`build/flow/score_partition_r12`
and `build/flow/selenge_idx_r12`); `GRADE=1100mhz` builds release 1.3, the 1.1 GHz grade, in its
own (`build/flow/*_1100mhz`), `RELEASE=1.4` builds release 1.4's base in `build/flow/*_r14` and
ECO 2 in `build/flow/selenge_idx_eco2`, and `RELEASE=1.0` builds releases 1.0 and 1.1 in theirs.
`make check-releases` rebuilds releases 1.0 to 1.3 from the same checkout, each with its own
settings, and compares their files with the releases' checksums (`eco/release_1.0.sha256` to
`eco/release_1.3.sha256`). The checksums of releases 1.2 and 1.3 come from clean builds of their
release commits (`runs/release_1.2.rst`, `runs/release_1.3.rst`), and `make test-check-release-1.3`
shows the check failing on a changed file.

To rebuild, sign off and hand off release 1.4 from a clean checkout:

    make RELEASE=1.4 THREADS=8 signoff SIGNOFF_ARGS=--release
    make RELEASE=1.4 THREADS=8 handoff handoff-check

The first builds both levels of the base and ECO 2 to GDS, runs `signoff run --release` on
`score_partition_r14` and then, side by side, on `selenge_idx_r14` and `selenge_idx_eco2`, and then
every own check on the partition and the top after ECO 2, the breakdown of both levels and the
rebuild of releases 1.0 to 1.3. The second writes the views of the partition and of the top after
ECO 2 into `build/handoff_r14/` and checks them. With `GRADE=1100mhz` in place of `RELEASE=1.4` the
same commands sign off and hand off release 1.3; without either, release 1.2 (which fails while its
power goal is open); with `RELEASE=1.0`, release 1.1.

## Limits of the result

- Release 1.2's top is not signed off: its release run fails the goals check on its power goal,
  which `--release` does not let stand open (`runs/release_1.2.rst`). Open in `signoff/pending`:
  release 1.2's slice draws 378.08 mW on the workload at TT against the goal of 362.7 mW. The
  eight partitions' key macros take 305.5 mW of it, which no layout change moves; three measures
  were judged (`runs/release_1.2_layout.rst`, Power) and no RTL change for power was made.
- Timing and power of `fakeram_256x64` rest on its typical view, with a 10% derate for timing, so
  sign-off notes both as estimates.
- A core reset must be held for at least eight core cycles in release 1.4 (four in release 1.3 and
  earlier), and at power-up the fabric reset must stay low until at least four fabric cycles after
  the core reset's edge P + 3. A shorter core reset can shift every later list by one row, and can
  cut a count capture short before its acknowledge returns. Both rules stand in the interface
  (Resets), and the RTL does not check either; the snapshot assertion of release 1.4 does not
  judge captures after a shorter reset.
- The top's Liberty view holds where each AHB-Lite control input comes from a register of its own.
  A timer that takes inputs fed by one signal as switching together asks up to 25 ps more setup and
  48 ps more hold there than the view (`doc/integration.rst`, Checks of the hand-off).
- The views hold the router's timing of each layout. Read back in OpenSTA, every port agrees but
  `ahb_hwdata[5:0]` at the top, where OpenSTA's timing of the layout asks up to 9.7 ps less
  setup and 16.4 ps less hold at SS than the view of release 1.4 (10.9 and 16.9 ps in
  release 1.2; release 1.3 was not read back in OpenSTA), because it times the two pins of one
  gate that each of these bits drives one at a time (`doc/integration.rst`, Read back in OpenSTA).
  In the shift mode OpenSTA leaves the scan flops' D pins unchecked, so that case does not compare.
- The partition's mutant check passes near its bar (26 of 30, 87%, in the release runs of 1.1
  and of 1.2, against 85%), and the draw's set-aside changes from run to run on the same
  design (`runs/score_partition_mutants.rst`). The survivors are clock gate and macro enables and
  changes that are proved to leave every output alone (`make test-enable-mutants`,
  `make prove-mutants`).
- The top's west inputs keep most of its hold buffers (718 in release 1.2, 723 in release 1.3,
  656 in release 1.4),
  because their budgets count from the mean clock arrival with a minimum input delay of 0; clocking
  the west port's registers earlier was not tried.
- Hold repair uses the platform's hold buffers HB1xp67 to HB4xp67, which the platform's own flow
  bars with the other `xp` cells; sign-off's DRC and LVS of release 1.2 pass with them.
- Sign-off's DRC deck runs on a sample of windows.
- Release 1.4's partition inputs are modelled by a loaded BUFx4 (181 ps of slew at SS), so the
  partition alone, and its views, are up to 20.6 ps more pessimistic than flat timing at its worst
  input pins, and over all 3,312 input pins of the eight copies at most 0.74 ps more hopeful
  (`make input-model-check`). Release 1.3 and earlier read up to about 21 ps more setup slack at an
  input alone than flat, from a 12.8 ps edge.
- The split of 72% ahead of the partition's inputs does not hold at every pin on its own: the top
  delivers some query inputs up to 19 ps and the refill inputs of partitions 6 and 7 up to 66 ps
  after the budget. Those pins have 150 ps or more of partition slack, and flat timing across the
  hierarchy, which passes, is the only check of them (`doc/integration.rst`, The partition's input
  model).
- Flat timing judges the paths between registers and key macros, within the partitions and across
  their pins. The top's own port paths are printed and not judged there: their budgets count from
  the top's own mean clock arrival, which only the top timed alone has, and sign-off judges them
  there.
- Releases 1.3 and earlier reload the count snapshot during a core reset (review row G8), fixed by
  ECO 2 in release 1.4. The assertion that catches it, `count_snapshot_held`, lives in the RTL and
  runs in RTL simulation only: the netlists are flat and synthesis drops it, and no gate-level run
  of the count reset test was made. Its third window (after the capture, before the acknowledge)
  has no core edge of its own at these periods and is taken as the rest of the handshake
  (`runs/eco2_bench.rst`).
- ECO 2 leaves release 1.3's AO21 in place with its output open, and adds one NOR2 input to the
  core reset's net.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking slice testbench |
| `model/` | bit-exact reference model in Python and its vector generator |
| `tests/` | vectors the model writes (`tests/cases/`), unit benches and tests of the flow's checks |
| `constraints/` | SDC of both levels for the modes `func` and `shift` |
| `flow/` | one layout script per stage, for both levels |
| `scripts/` | platform copy without the 256x128 macro, GDS merge, layout checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table and run records |
| `tools/` | the tool commands, the synthesis script and tool versions |

## Building and testing

The tools are named in `tools/`: a synthesis tool, a place-and-route tool, a simulator and an
equivalence checker, plus OpenROAD, KLayout and Verilator. The project's sign-off is the machine's
`signoff` command. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` and copied under
`build/` without the withdrawn 256x128 macro.

The test command, which CI runs (45.1 minutes on 8 threads from a clean checkout of fefeb3e with
an empty HOME, beside the first release run of release 1.4, in `runs/release_1.4.rst`; 36.2
minutes beside release 1.3's):

    make test

It runs the reference model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at
both levels and on the ECO's top (the patched bench on the patched RTL), the lock, bench and coverage
of both levels of the 1.1 GHz grade at 0.909 ns (release 1.2's RTL and bench with the grade's bench
patch, `make grade-bench-909ps`; `make grade-bench` adds the same runs at 1.0 ns), the patched bench on the
RTL of release 1.0, which must fail exactly its list cut and repeated report runs, ECO 2's bench on
release 1.3's RTL, which must fail its count reset run on the snapshot assertion alone
(`make test-eco2-bench`), the partition's
flow through global placement with its constraint, macro and supply checks, the top's flow through
scan stitching with its pin and chain check, the equivalence check of the partition's netlist
against the RTL, `signoff run --early` on both levels, the unit benches with the mutants that only
they catch, and the tests that show the flow's checks failing on a spoiled input.

The whole sign-off is

    make signoff

which builds both levels of release 1.2 (with `GRADE=1100mhz`, release 1.3) to GDS with their
hand-off views, runs `signoff run` whole on the partition's configuration and then on the top's,
and then, whatever those ended in, the
project's own checks on the routed top (`make own-checks-release`): a scan shift through every
chain, the pin and chain check of the routed top, a four-state simulation of the control outputs
after reset, flat timing across the hierarchy, the port registers' clock arrival, the targets that
sign-off does not measure (hold buffers and SLVT share among them), the withdrawn-macro check, both
levels' views read back, the breakdown of power, placed cells and hold buffers (`make breakdown`),
and the byte for byte check of the rebuilt files of releases 1.0, 1.1 and 1.2. With `RELEASE=1.0` it is
the sign-off of release 1.1, which took 58 minutes on 8 threads from a clean checkout in its
release run. `SIGNOFF_ARGS` passes more options to the whole runs, such as `--record` or
`--release`. Each own check has a `test-` target that shows it failing on a spoiled input.
`make port-clocks-report` and `make boundary-budgets` report the top's boundary at TT and FF and
the measured boundary from which the partition's input hold budget is derived.

The views for chip integration are built by

    make handoff

which writes GDS, LEF, Liberty at SS, TT and FF, the routed netlist with and without supply
connections, SPEF and SDC by mode of both levels into `build/handoff/`, with a manifest of origin
and sha256 (`doc/integration.rst`, Hand-off). `make handoff-check` checks that no 256x128 macro is
named anywhere and reads each level's Liberty back against its layout at SS, TT and FF and in the
shift mode. Every port of both levels agrees within the read-back's bound (run readback-sta-1, on
the hand-off of release 1.1).

Chip integration works from `doc/integration.rst`. It gives both levels' outlines, pin sides and
layers, the supply straps with the 340 feed points that the drop analysis assumed, the clock
latency and skew by corner and mode, the port budgets and what they rest on, the order of both
resets, the scan chains, what rests on the key macro's typical-only model, and the run behind each
hand-off file.

The layout of each level is built stage by stage, for example `make route-score_partition`,
`make gds-score_partition`, `make gds-selenge_idx` and `make gds-selenge_idx_eco1`. Every stage
saves its database under `build/flow/`.
