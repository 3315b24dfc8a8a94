# Selenge-IDX

Selenge-IDX is the token-selection indexer slice of a long-context inference accelerator. For each
query it scores every key of a 1,024-token tile and sends the 16 best tokens east, at two tokens per
cycle on a 1.1 GHz core clock (release 1.3, the 1.1 GHz grade; 1.0 GHz in release 1.2). The slice is
a top level, `selenge_idx`, over eight hardened `score_partition` copies in a 2x4 array. Each
partition holds 256 keys in eight `fakeram_256x64` macros and scores one token every four cycles
with 32 FP8 multiply columns. A 32-bit AHB-Lite register port runs on a 400 MHz fabric clock. It is
built in ASAP7 on the revised memory release, with no 256x128 macro anywhere.

<img src="doc/images/selenge_idx.png" width="420" alt="Routed top of release 1.3: eight partitions in two rows of four around the spine, the west and east regions at the sides"> <img src="doc/images/score_partition.png" width="200" alt="Routed score partition of release 1.3: logic in the inner strip at the top, two rows of macro pairs with their channels below">

The routed top of release 1.3 (stage `9_threshold`, run grade-close-4), with the north row of
partitions mirrored so that both rows face the spine, and one routed `score_partition` of release
1.3: query logic in the inner strip and the eight key macros as four pairs in two rows. Drawn by
`make GRADE=1100mhz readme-picture`.

Release 1.3 is the 1.1 GHz grade of release 1.2: the same RTL and function, cycle for cycle at every
port, with the same outlines, pins, channels, key macros, layers and supply grids, laid out at a
`core_clk` period of 0.909 ns (`GRADE=1100mhz`, `runs/grade_1100mhz_closure.rst`). Both levels'
clock trees are SLVT buffers, which the top's threshold recovery now leaves as built, so the top's
core clock latency is 418 ps at SS against half the period (454 ps). The partition's port
budgets follow the top's measured boundary at the new period (72% ahead of its inputs, 50% after
its outputs, hold 10 ps), and flat timing across the hierarchy judges the paths between registers
and key macros, leaving the top's own ports to the top's timing, as sign-off does. The grade's bench
runs with a bench patch that places its report-order sweep against the fabric edges
(`runs/grade_1100mhz_bench.rst`).

Release 1.3 is commit f85ac99 and is signed off. Its release run, `make GRADE=1100mhz signoff
SIGNOFF_ARGS=--release` on a clean clone (`runs/release_1.3.rst`), gives SIGNOFF PASS of
`score_partition_1100mhz` and `selenge_idx_1100mhz` at 0.909 ns, and every own check, the rebuild of
releases 1.0, 1.1 and 1.2 and the hand-off check pass. The slice draws 415.6 mW on the workload at TT against the grade's goal
of 425 mW.

Release 1.2 (1.0 GHz, commit 85cf8f7) signs off its partition and fails its top on the power goal
alone, which stays open in `signoff/pending` and in its own record (`runs/release_1.2.rst`).
Release 1.1 is signed off (`runs/release_1.1.rst`). Both stay buildable, and `make check-releases`
rebuilds releases 1.0, 1.1 and 1.2 and compares their files with the releases' checksums.

## Targets and results

Figures of release 1.3 from its release run (release-5: sign-off's whole runs of both levels and
the project's own checks on the same layouts; the same figures as sign-off-g13-1), and of
release 1.2 from its release run (release-4), unless a row names another run.

| Target | Specification or goal (1.1 GHz grade) | Release 1.3, 1.1 GHz | Release 1.2, 1.0 GHz |
|---|---|---|---|
| Throughput (workload run) | 2.0 tokens per cycle | 2.000 | 2.000 |
| Latency, last key read to last east beat | at most 28 cycles | 25 | 25 |
| Partition setup / hold, all modes and corners | 0 or more | +43.0 ps (SS) / +7.4 ps (FF) | +45.6 / +7.8 ps |
| Top setup / hold, all modes and corners | 0 or more | +21.4 ps (SS) / +12.0 ps (FF) | +20.4 / +11.0 ps |
| Flat timing across the hierarchy | 0 or more | setup +20.8 ps (SS), hold +8.3 ps (FF), both modes; top ports not judged | setup +14.6, hold +4.7 ps |
| Partition cells (plan 22,000) | at most 44,000 | 15,952 synthesized, 17,453 placed (goal 18,200) | 15,711, 17,676 |
| Top cells of its own (plan 18,000) | at most 36,000 synthesized | 18,824 synthesized, 27,241 placed (goal 32,900) | 18,622, 27,406 |
| Slice, placed cells | about 194,000; goal at most 178,500 | 166,865 (8 x 17,453 + 27,241) | 168,814 |
| Hold buffers | goal at most 1,000 a level | partition 80, top 723 | 277, 718 |
| Power on the workload, TT | goal at most 425 mW (release 1.2: 362.7) | 50.17 mW a partition, 415.6 mW the slice | 45.76, 378.08 mW (missed) |
| Port clock check, boundary registers | within 17.3 ps of the partition's pin plus latency (20 ps at 1.0 ns) | +11.7 (query), +11.3 (refill), -10.0 ps (score) at SS; passes in both modes | +15.4, -15.1, -16.2 ps |
| SLVT share | at most 28% | partition 6.5%, top 5.2% of logic cells | 3.8%, 1.3% |
| Partition outline | about 1:1.3 at 54% | 108.27 x 140.13 um (1:1.294), 15,171.9 um2; 54.07% starting, 56.7% placed | as 1.3; 53.97%, 56.9% |
| Top outline, channels | at most 12 um | 505.24 x 318.33 um, 160,833 um2; columns 10.0, spine 12.0, outer 12.0 and 11.9 um | as 1.3 |
| Routing layers | partition M1 to M6, top M1 to M7 | M2 to M6, M2 to M7; M8 and M9 supply only | as 1.3 |
| Static IR drop | 0.7% partition, 2.3% top | 0.39%, 1.73% | 0.28%, 1.57% |
| Clock latency, `core_clk` at SS | top at most half the period: 454 ps (500 ps) | partition 139 ps, top 418 ps; skew 12.2 ps, 24.4 ps | 182, 474 ps; 16.7, 32.1 ps |
| Coverage, mutants | 90%; 85% and 70% | 100%; partition 87% and 75%, top 90% and 95% | 100%; 87% and 75%, 90% and 95% |
| DRC, LVS | clean | clean at both levels | clean |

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

The layout of release 1.0 stays buildable, since ECO 1 starts from it. Its sources under `rtl/`,
`tb/` and `constraints/` are those of 3e662e7, and `flow/` differs only by the ECO's stage
(`flow/selenge_idx/eco.tcl`) and a setting for the stage that the top's views are written from. The
ECO's changes to the RTL and the bench are patches in `eco/`, which make applies to a copy of those
sources (`make eco1-sources`). `make check-release-1.0` shows that the rebuilt files of release 1.0
(the top's routed DEF and GDS, the partition's GDS, netlist and views) equal the release's byte for
byte.

`make` builds release 1.2 by default, in build folders of its own (`build/flow/score_partition_r12`
and `build/flow/selenge_idx_r12`); `GRADE=1100mhz` builds release 1.3, the 1.1 GHz grade, in its
own (`build/flow/*_1100mhz`), and `RELEASE=1.0` builds releases 1.0 and 1.1 in theirs. `make
check-releases` rebuilds releases 1.0, 1.1 and 1.2 from the same checkout, each with its own
settings, and compares their files with the releases' checksums (`eco/release_1.0.sha256` to
`eco/release_1.2.sha256`); it runs the same with `GRADE=1100mhz`. Release 1.2's checksums come from
a clean build of its release commit (`runs/release_1.2.rst`).

To rebuild, sign off and hand off release 1.3 from a clean checkout:

    make GRADE=1100mhz THREADS=8 signoff SIGNOFF_ARGS=--release
    make GRADE=1100mhz THREADS=8 handoff handoff-check

The first builds both levels to GDS, runs `signoff run --release` on `score_partition_1100mhz` and
on `selenge_idx_1100mhz`, and then every own check on those layouts, the breakdown of both levels
and the rebuild of releases 1.0, 1.1 and 1.2. The second writes the views for the chip into
`build/handoff_1100mhz/` and checks them. Without `GRADE` the same commands sign off release 1.2
(which fails while its power goal is open) and hand it off into `build/handoff/`; with
`RELEASE=1.0` they sign off and hand off release 1.1.

## Limits of the result

- Release 1.2's top is not signed off: its release run fails the goals check on its power goal,
  which `--release` does not let stand open (`runs/release_1.2.rst`). Open in `signoff/pending`:
  release 1.2's slice draws 378.08 mW on the workload at TT against the goal of 362.7 mW. The
  eight partitions' key macros take 305.5 mW of it, which no layout change moves; three measures
  were judged (`runs/release_1.2_layout.rst`, Power) and no RTL change for power was made.
- Timing and power of `fakeram_256x64` rest on its typical view, with a 10% derate for timing, so
  sign-off notes both as estimates.
- A core reset must be held for at least four core cycles, and at power-up the fabric reset must
  stay low until at least four fabric cycles after the core reset's edge P + 3. A shorter core
  reset can shift every later list by one row. Both rules stand in the interface (Resets), and the
  RTL does not check either.
- The top's Liberty view holds where each AHB-Lite control input comes from a register of its own.
  A timer that takes inputs fed by one signal as switching together asks up to 25 ps more setup and
  48 ps more hold there than the view (`doc/integration.rst`, Checks of the hand-off).
- The views hold the router's timing of each layout. Read back in OpenSTA, every port agrees but
  `ahb_hwdata[5:0]` at the top, where OpenSTA's timing of the layout asks up to 10.9 ps less setup
  and 16.9 ps less hold at SS than the view of release 1.2, because it times the two pins of one
  gate that each of these bits drives one at a time (`doc/integration.rst`, Read back in OpenSTA).
  In the shift mode OpenSTA leaves the scan flops' D pins unchecked, so that case does not compare.
- The partition's mutant check passes near its bar (26 of 30, 87%, in the release runs of 1.1
  and of 1.2, against 85%), and the draw's set-aside changes from run to run on the same
  design (`runs/score_partition_mutants.rst`). The survivors are clock gate and macro enables and
  changes that are proved to leave every output alone (`make test-enable-mutants`,
  `make prove-mutants`).
- The top's west inputs keep most of its hold buffers (718 in release 1.2, 723 in release 1.3),
  because their budgets count from the mean clock arrival with a minimum input delay of 0; clocking
  the west port's registers earlier was not tried.
- Hold repair uses the platform's hold buffers HB1xp67 to HB4xp67, which the platform's own flow
  bars with the other `xp` cells; sign-off's DRC and LVS of release 1.2 pass with them.
- Sign-off's DRC deck runs on a sample of windows.
- Release 1.2's partition input budget of 60% of the period is 12 to 14 points less than the
  top's measured share ahead of the partitions' inputs at SS (71.6% and 73.7%); flat timing passes
  (`runs/grade_1100mhz_timing.rst`). Release 1.3's split of 72% and 50% follows the top's measured
  boundary. In both, the partition alone reads up to about 21 ps more setup slack on an input than
  flat timing does, because its SDC's driving cell gives the pin a sharper edge (12.8 ps) than the
  top's last repeater (105 to 118 ps); flat timing is the check that the split holds.
- Flat timing judges the paths between registers and key macros, within the partitions and across
  their pins. The top's own port paths are printed and not judged there: their budgets count from
  the top's own mean clock arrival, which only the top timed alone has, and sign-off judges them
  there.
- Found by reading the RTL and not tested: during a core reset the count snapshot is reloaded every
  cycle while a fabric capture started by the request just before the reset may still sample it, so
  in silicon a count read before STATUS bit 4 clears the counts could be mixed
  (`runs/grade_1100mhz_bench.rst`).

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

The test command, which CI runs (36.2 minutes on 8 threads from a clean checkout of ed37812,
beside the release runs of release 1.3, in `runs/release_1.3.rst`; 29 minutes alone at commit
f9cc610):

    make test

It runs the reference model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at
both levels and on the ECO's top (the patched bench on the patched RTL), the lock, bench and coverage
of both levels of the 1.1 GHz grade at 0.909 ns (release 1.2's RTL and bench with the grade's bench
patch, `make grade-bench-909ps`; `make grade-bench` adds the same runs at 1.0 ns), the patched bench on the
RTL of release 1.0, which must fail exactly its list cut and repeated report runs, the partition's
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
