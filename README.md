# Selenge-IDX

Selenge-IDX is the token-selection indexer slice of a long-context inference accelerator. For each
query it scores every key of a 1,024-token tile and sends the 16 best tokens east, at two tokens per
cycle on a 1.0 GHz core clock. The slice is a top level, `selenge_idx`, over eight hardened
`score_partition` copies in a 2x4 array. Each partition holds 256 keys in eight `fakeram_256x64`
macros and scores one token every four cycles with 32 FP8 multiply columns. A 32-bit AHB-Lite
register port runs on a 400 MHz fabric clock. It is built in ASAP7 on the revised memory release,
with no 256x128 macro anywhere.

<img src="doc/images/selenge_idx.png" width="420" alt="Routed top after ECO 1: eight partitions in two rows of four around the spine, the west and east regions at the sides"> <img src="doc/images/score_partition.png" width="200" alt="Routed score partition: logic in the inner strip at the top, two rows of macro pairs with their channels below">

The routed top of release 1.1 (stage `11_eco`), with the north row of partitions mirrored so that
both rows face the spine, and one routed `score_partition` (run route-5): query logic in the inner
strip and the eight key macros as four pairs in two rows. The one long wire that ECO 1 added runs
on M7 across partition 1, from the core reset synchronizer in the south-west corner to the east
port. Drawn by `make readme-picture`.

Release 1.1 is the top of release 1.0 after a functional ECO on its routed layout (ECO 1), over
the partition of release 1.0, which is unchanged. ECO 1 sends an east list whole or not at all
around a core reset, and keeps a fabric reset from reporting an error event a second time
(`runs/selenge_idx_eco1.rst`). Both are signed off: in the release run, `make signoff
SIGNOFF_ARGS=--release` on a fresh clone of commit f9cc610, `signoff run --release` ends in
`SIGNOFF PASS score_partition` (29 checks) and `SIGNOFF PASS selenge_idx_eco1` (31 checks)
(`runs/release_1.1.rst`). One of the project's own results is open and stands in
`signoff/pending`, see the limits below.

## Targets and results

Figures from the release run of release 1.1, unless a row names another run. The partition's
figures equal those of route-5, whose layout the release rebuilds byte for byte.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput (workload run) | 2.0 tokens per cycle | 2.000 | release 1.1, bench `test=workload` |
| Latency, last key read to last east beat | at most 28 cycles | 25 | release 1.1, bench `test=workload` |
| Partition setup / hold, all modes and corners | 0 or more | +45.4 ps (SS) / +6.3 ps (FF) | release 1.1 |
| Top setup / hold, all modes and corners | 0 or more | +21.4 ps (SS) / +8.7 ps (FF) | release 1.1 |
| Flat timing across the hierarchy | 0 or more | setup +20.7 ps, hold +8.8 ps (FF) | release 1.1, `make own-checks-eco1` |
| Partition cells (plan 22,000) | at most 44,000 | 15,711 synthesized, 18,767 placed | release 1.1 |
| Top cells of its own (plan 18,000) | at most 36,000 synthesized | 18,553 synthesized, 33,131 placed | release 1.1 |
| Slice, placed cells | about 194,000 | 183,267 (8 x 18,767 + 33,131) | release 1.1 |
| SLVT share | at most 28% | partition 5.2%, top 1.7% of logic cells | release 1.1, `make targets-check` |
| Partition outline | about 1:1.3 at 54% | 108.27 x 140.13 um (1:1.294), 15,171.9 um2; utilization 53.97% at the floorplan, 57.6% placed | release 1.1; `make targets-check` |
| Top outline, channels | at most 12 um | 505.24 x 318.33 um, 160,833 um2; columns 10.0, spine 12.0, outer 12.0 and 11.9 um | release 1.1 |
| Routing layers | partition M1 to M6, top M1 to M7 | M2 to M6, M2 to M7; M8 and M9 supply only | release 1.1, `make targets-check` |
| Static IR drop | 0.7% partition, 2.3% top | 0.28%, 1.59% | release 1.1 |
| Clock latency, `core_clk` at SS (own bound 500 ps) | | partition 183 ps, top 422 ps; skew 18.5 ps, 41.2 ps | release 1.1 |
| Scan chains, longest | | 1,330 flops (22 chains) | release 1.1 |
| Power on the workload, TT | | 46.1 mW a partition, 381.8 mW the slice | release 1.1; by unit and kind in `runs/breakdown_1.1.rst` |
| Coverage, mutants | 90%; 85% and 70% | 100%; partition 87% and 75%, top 90% and 95% | release 1.1 |
| ECO 1 size (own goals 30 and 70) | | 23 cells added, 7 removed, 0 resized or moved; 55 nets routed again | release 1.1 |
| DRC, LVS | clean | clean at both levels | release 1.1 |

Runs are described in `runs/`, with one row each in `runs/runs.csv`; `runs/signoff.csv` holds the
figures of the last whole sign-off run of each configuration.

## Releases

No tags are kept with the project, so each release is named by its commit.

| Release | Commit | What it holds | Record |
|---|---|---|---|
| 1.0 | 3e662e7 | both levels signed off; four departures from the specification listed in the interface | `runs/release.rst` |
| 1.1 | f9cc610 | the top after ECO 1 (departures D1 and D2 changed, D3 and D4 settled in the specification), the partition of 1.0, views that read back at SS, TT, FF and in the shift mode | `runs/release_1.1.rst` |

The layout of release 1.0 stays buildable, since ECO 1 starts from it. Its sources under `rtl/`,
`tb/` and `constraints/` are those of 3e662e7, and `flow/` differs only by the ECO's stage
(`flow/selenge_idx/eco.tcl`) and a setting for the stage that the top's views are written from. The
ECO's changes to the RTL and the bench are patches in `eco/`, which make applies to a copy of those
sources (`make eco1-sources`). `make check-release-1.0` shows that the rebuilt files of release 1.0
(the top's routed DEF and GDS, the partition's GDS, netlist and views) equal the release's byte for
byte.

To rebuild, sign off and hand off release 1.1 from a clean checkout:

    make THREADS=8 signoff SIGNOFF_ARGS=--release
    make THREADS=8 handoff handoff-check

The first builds both levels and ECO 1 to GDS, runs `signoff run --release` on `score_partition`
and on `selenge_idx_eco1`, and then the project's own checks, and exits with status 2 on the port
clock check that `signoff/pending` lists. The second writes the views for the chip into
`build/handoff/` (the top's files are those of ECO 1, as the manifest says) and checks them.

## Limits of the result

- Timing and power of `fakeram_256x64` rest on its typical view, with a 10% derate for timing, so
  sign-off notes both as estimates.
- Open in `signoff/pending`: the project's own port clock check fails on the top's clock tree,
  which ECO 1 kept. Top registers on the partitions' boundary wires stray up to 39.0 ps from their
  partition's pin plus view latency, against the 20 ps that the boundary budget leaves, although
  sign-off's clocks check and flat timing pass (`runs/selenge_idx_clock.rst`).
- A core reset must be held for at least four core cycles, and at power-up the fabric reset must
  stay low until at least four fabric cycles after the core reset's edge P + 3. A shorter core
  reset can shift every later list by one row. Both rules stand in the interface (Resets), and the
  RTL does not check either.
- The top's Liberty view holds where each AHB-Lite control input comes from a register of its own.
  A timer that takes inputs fed by one signal as switching together asks up to 25 ps more setup and
  48 ps more hold there than the view (`doc/integration.rst`, Checks of the hand-off).
- The views hold the router's timing of each layout. Read back in OpenSTA, every port agrees but
  `ahb_hwdata[5:0]` at the top, where OpenSTA's timing of the layout asks up to 7.0 ps less setup
  and 14.0 ps less hold at SS than the view, because it times the two pins of one gate that each of
  these bits drives one at a time (`doc/integration.rst`, Read back in OpenSTA).
- The partition's mutant check passes at its bar. The release run caught 26 of 30 mutants, exactly
  the 85% that the specification asks, and the draw's set-aside changes from run to run on the same
  design. The survivors are clock gate and macro enables and two changes that are proved to leave
  every output alone. The unit benches catch the rest (`make test-enable-mutants`,
  `make prove-mutants`, `runs/score_partition_mutants.rst`).
- The top's input ports keep about 1,250 hold buffers, because their budgets count from the mean
  clock arrival with a minimum input delay of 0 (`runs/selenge_idx_hold.rst`).
- Sign-off's DRC deck runs on a sample of windows.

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

The test command, which CI runs (29 minutes on 8 threads from a clean checkout at commit f9cc610):

    make test

It runs the reference model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at
both levels and on the ECO's top (the patched bench on the patched RTL), the patched bench on the
RTL of release 1.0, which must fail exactly its list cut and repeated report runs, the partition's
flow through global placement with its constraint, macro and supply checks, the top's flow through
scan stitching with its pin and chain check, the equivalence check of the partition's netlist
against the RTL, `signoff run --early` on both levels, the unit benches with the mutants that only
they catch, and the tests that show the flow's checks failing on a spoiled input.

The whole sign-off is

    make signoff

which builds both levels and ECO 1 to GDS with their hand-off views, runs `signoff run` whole on
`score_partition` and then on `selenge_idx_eco1`, and then the project's own checks on the ECO's
top (`make own-checks-release`): a scan shift through every chain, the pin and chain check of the
routed top, a four-state simulation of the control outputs after reset, flat timing across the
hierarchy, the port registers' clock arrival, the targets that sign-off does not measure, the
withdrawn-macro check, both levels' views read back, and the byte for byte check of the rebuilt
release 1.0 files. It took 58 minutes on 8 threads from a clean checkout in the release run of
1.1. `make signoff-selenge_idx` runs the whole sign-off of the top of release 1.0.
`SIGNOFF_ARGS` passes more options to the whole runs, such as `--record` or `--release`.
Each own check has a `test-` target that shows it failing on a spoiled input.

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
