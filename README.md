# Selenge-IDX

Selenge-IDX is the token-selection indexer slice of a long-context inference accelerator. For each
query it scores every key of a 1,024-token tile and sends the 16 best tokens east, at two tokens per
cycle on a 1.0 GHz core clock. The slice is a top level, `selenge_idx`, over eight hardened
`score_partition` copies in a 2x4 array. Each partition holds 256 keys in eight `fakeram_256x64`
macros and scores one token every four cycles with 32 FP8 multiply columns. A 32-bit AHB-Lite
register port runs on a 400 MHz fabric clock. It is built in ASAP7 on the revised memory release,
with no 256x128 macro anywhere.

<img src="doc/images/score_partition.png" width="260" alt="Routed score partition: logic in the inner strip at the top, two rows of macro pairs with their channels below">

The routed `score_partition` (run route-4): query logic in the inner strip, and the eight key macros
as four pairs in two rows, each pair facing a channel. Drawn by `make readme-picture`.

The design is **not signed off**. No whole `signoff run` has been made at either level yet, and the
open items stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput (workload run) | 2.0 tokens per cycle | 2.000 | bench `test=workload`, see below |
| Latency, last key read to last east beat | at most 28 cycles | 25 | bench `test=workload` |
| Partition setup slack at SS, routed | 0 or more | +45.4 ps | route-4, c010154 |
| Partition hold slack at SS / FF, routed | 0 or more | +13.5 / +6.3 ps | route-4, c010154 |
| Top setup slack at SS, placed on partition views | 0 or more | +62.2 ps (ideal clocks) | top-4, 9c6163a |
| Partition cells (plan 22,000, ceiling 44,000) | at most 44,000 | 15,731 synthesized, 18,767 routed | columns-32, route-4 |
| Top cells of its own (plan 18,000, ceiling 36,000) | at most 36,000 | 25,484 placed | top-4, 9c6163a |
| SLVT share | at most 28% | partition 4.4%, top 19.5% | place-3, top-4 |
| Partition outline | about 1:1.3 at 54% | 108.2 x 140.1 um die, 57.6% routed | route-4 |
| Top outline, channels | at most 12 um | 504.8 x 318.6 um, 10 and 12 um | top-4 |
| Routing layers | partition M1 to M6, top M1 to M7 | partition M2 to M6 | route-4 |
| Static IR drop | 0.7% partition, 2.3% top | top grid early estimate 1.4% | runs/selenge_idx_supply.rst |

Runs are described in `runs/`, with one row each in `runs/runs.csv`.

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

The test command, which CI runs:

    make test

It runs the reference model's self-test, `signoff run --only lock,design,bench,mutants` at both
levels, the partition's flow through global placement with its constraint, macro and supply checks,
the equivalence check of that netlist against the RTL, `signoff run --early` on both levels, and
the tests that show each of the project's own checks failing on a spoiled input.

The layout of each level is built stage by stage, for example `make route-score_partition`,
`make gds-score_partition` and `make place-selenge_idx`. Every stage saves its database under
`build/flow/`.
