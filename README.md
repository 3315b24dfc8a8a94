# Selenge-IDX

Selenge-IDX is the token-selection indexer slice of a long-context inference accelerator. For each
query it scores every key of a 1,024-token tile and sends the 16 best tokens east, at two tokens per
cycle on a 1.0 GHz core clock. The slice is a top level, `selenge_idx`, over eight hardened
`score_partition` copies in a 2x4 array. Each partition holds 256 keys in eight `fakeram_256x64`
macros and scores one token every four cycles with 32 FP8 multiply columns. A 32-bit AHB-Lite
register port runs on a 400 MHz fabric clock. It is built in ASAP7 on the revised memory release,
with no 256x128 macro anywhere.

<img src="doc/images/selenge_idx.png" width="420" alt="Routed top: eight partitions in two rows of four around the spine, the west and east regions at the sides"> <img src="doc/images/score_partition.png" width="200" alt="Routed score partition: logic in the inner strip at the top, two rows of macro pairs with their channels below">

The routed top (run top-route-11), with the north row of partitions mirrored so that both rows
face the spine, and one routed `score_partition` (run route-4, unchanged in route-5): query logic
in the inner strip and the eight key macros as four pairs in two rows. Drawn by
`make readme-picture`.

Both levels are **signed off**: in the release run, `make signoff SIGNOFF_ARGS=--release` on a fresh
clone of commit 3e662e7, `signoff run --release` ends in `SIGNOFF PASS score_partition` (29 checks)
and `SIGNOFF PASS selenge_idx` (30 checks) (`runs/release.rst`). The same layouts passed as route-5
and top-route-11 at commit 4b60df8 (`runs/signoff_runs.rst`). Two of the project's own results are
open and stand in `signoff/pending`, see the limits below.

The RTL was frozen at commit 9c6163a. Since then only the top's scan ports changed, from 18 to 22
chains (commit e56ad67), so that no chain of the top is longer than the partitions'. Coverage is
100% of lines and branches at both levels.

## Targets and results

Figures from the release run at commit 3e662e7, which equal those of route-5 and top-route-11 on
the same layouts, unless a row names another run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput (workload run) | 2.0 tokens per cycle | 2.000 | bench `test=workload`, top-route-11 |
| Latency, last key read to last east beat | at most 28 cycles | 25 | bench `test=workload`, top-route-11 |
| Partition setup / hold, all modes and corners | 0 or more | +45.4 ps (SS) / +6.3 ps (FF) | route-5 |
| Top setup / hold, all modes and corners | 0 or more | +21.7 ps (SS) / +8.7 ps (FF) | top-route-11 |
| Flat timing across the hierarchy | 0 or more | setup +21.0 ps, hold +8.8 ps (FF) | `make flat-timing`, top-route-11 |
| Partition cells (plan 22,000) | at most 44,000 | 15,711 synthesized, 18,767 placed | route-5 |
| Top cells of its own (plan 18,000) | at most 36,000 synthesized | 18,712 synthesized, 33,115 placed | top-route-11 |
| Slice, placed cells | about 194,000 | 183,251 (8 x 18,767 + 33,115) | route-5, top-route-11 |
| SLVT share | at most 28% | partition 5.2%, top 1.6% of logic cells | `make targets-check`, top-route-11 |
| Partition outline | about 1:1.3 at 54% | 108.27 x 140.13 um (1:1.294), 15,171.9 um2; utilization 53.97% at the floorplan, 57.6% placed | route-5; `make targets-check` |
| Top outline, channels | at most 12 um | 505.24 x 318.33 um, 160,833 um2; columns 10.0, spine 12.0, outer 12.0 and 11.9 um | top-route-11 |
| Routing layers | partition M1 to M6, top M1 to M7 | M2 to M6, M2 to M7; M8 and M9 supply only | `make targets-check` |
| Static IR drop | 0.7% partition, 2.3% top | 0.28%, 1.59% | route-5, top-route-11 |
| Clock latency, `core_clk` at SS (own bound 500 ps) | | partition 183 ps, top 422 ps; skew 18.5 ps, 41.2 ps | route-5, top-route-11 |
| Scan chains, longest | | 1,330 flops (22 chains) | top-route-11 |
| Power on the workload, TT | | 46.1 mW a partition, 381.8 mW the slice | route-5, top-route-11 |
| Coverage, mutants | 90%; 85% and 70% | 100%; partition 87% and 75%, top 93% and 95% | route-5, top-route-11 |
| DRC, LVS | clean | clean at both levels | route-5, top-route-11 |

Runs are described in `runs/`, with one row each in `runs/runs.csv`; `runs/signoff.csv` holds the
figures of the last whole sign-off run of each level.

## Release 1.0

Release 1.0 is the design of commit 3e662e7, signed off by the release run, and the tag `v1.0`
adds only run records and the figures of this page. Both levels are signed off on the revised
memory release, with no 256x128 macro anywhere (`make handoff-check`, withdrawn items). Open at
the release were the two rows of `signoff/pending` and the four departures from the specification
described in the interface (see the limits below). The row of the top's view read-back has since
been closed: the misses came from the read-back's wrapper, not from the view, which is unchanged
(`runs/selenge_idx_views.rst`).

To rebuild, sign off and hand off from a clean checkout:

    make THREADS=8 signoff SIGNOFF_ARGS=--release
    make THREADS=8 handoff handoff-check

The first builds both levels to GDS, runs `signoff run --release` on both and then the own checks.
The second writes the views for the chip into `build/handoff/` with a manifest and checks them.
The release run is described in `runs/release.rst`.

## Limits of the result

- Timing and power of `fakeram_256x64` rest on its typical view, with a 10% derate for timing, so
  sign-off notes both as estimates.
- Open in `signoff/pending`: the project's own port clock check fails on the top's new clock tree.
  Top registers on the partitions' boundary wires stray up to 39.0 ps from their partition's pin
  plus view latency, against the 20 ps that the boundary budget leaves, although sign-off's clocks
  check and flat timing pass (`runs/selenge_idx_clock.rst`).
- The top's Liberty view holds where each AHB-Lite control input comes from a register of its own.
  A timer that takes inputs fed by one signal as switching together asks up to 25 ps more setup and
  48 ps more hold there than the view (`doc/integration.rst`, Checks of the hand-off).
- The views hold the router's timing of each layout. Read back in OpenSTA on both sides, the top's
  SS view lies up to 21.6 ps from OpenSTA's timing of the layout at 40 of 1,221 port times (scan and
  west data inputs, and the hold of the first six write data bits), which is not explained yet
  (`runs/selenge_idx_views.rst`).
- The interface describes four cases where the RTL departs from the specification, found when the
  interface was checked against the RTL: a core reset can cut an east list after its first beat, a
  fabric reset leaves an error request standing so that its bit is set again, events near a core
  reset are lost, and an ERROR clear does not reach the core (`doc/interface.rst`). The RTL was not
  changed for them.
- Sign-off's draws leave survivors that its bench, which may not look inside the design, can't
  catch: clock gate and macro enables and the partition's outputs in reset. The unit benches catch
  all of them (`make test-enable-mutants`), and two more are proved to change no output
  (`make prove-mutants`). Three score survivors are now caught by new queries in the tiles that
  the bench's vectors run replays (`runs/score_partition_mutants.rst`).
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

The test command, which CI runs (about 14 minutes on 8 threads):

    make test

It runs the reference model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the partition's flow through global placement with its constraint, macro and supply
checks, the top's flow through scan stitching with its pin and chain check, the equivalence check
of the partition's netlist against the RTL, `signoff run --early` on both
levels, the unit benches with the mutants that only they catch, and the tests that show the flow's
checks failing on a spoiled input.

The whole sign-off is

    make signoff

which builds both levels to GDS and their hand-off views, runs `signoff run` whole on
`score_partition` and then on `selenge_idx` (44 minutes on 8 threads from a clean checkout in the
release run), and then the project's own checks (`make own-checks`): a scan shift through every
chain, the pin and chain check of the routed top, a four-state simulation of the control outputs
after reset, flat timing across the hierarchy, the port registers' clock arrival, the targets that
sign-off does not measure, the withdrawn-macro check and the partition's view read back.
`SIGNOFF_ARGS` passes more options to the whole runs, such as `--record` or `--release`.
Each own check has a `test-` target that shows it failing on a spoiled input.

The views for chip integration are built by

    make handoff

which writes GDS, LEF, Liberty at SS, TT and FF, the routed netlist with and without supply
connections, SPEF and SDC by mode of both levels into `build/handoff/`, with a manifest of origin
and sha256 (`doc/integration.rst`, Hand-off). `make handoff-check` checks that no 256x128 macro is
named anywhere and reads each level's Liberty back against its layout at SS, TT and FF and in the
shift mode. Every port of both levels agrees within the read-back's bound (run handoff-2).

Chip integration works from `doc/integration.rst`. It gives both levels' outlines, pin sides and
layers, the supply straps with the 340 feed points that the drop analysis assumed, the clock
latency and skew by corner and mode, the port budgets and what they rest on, the order of both
resets, the scan chains, what rests on the key macro's typical-only model, and the run behind each
hand-off file.

The layout of each level is built stage by stage, for example `make route-score_partition`,
`make gds-score_partition` and `make gds-selenge_idx`. Every stage saves its database under
`build/flow/`.
