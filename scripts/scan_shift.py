#!/usr/bin/env python3
"""Scan shift simulation of a routed level: cell models, stimulus and judge."""

import argparse
import pathlib
import random
import re
import sys

THRESHOLDS = ("R", "L", "SL")


def models(args):
    """Copies of the kit's RVT models for every threshold, flop outputs delayed.

    The netlist's clock trees are zero-delay buffers in simulation, so a flop
    behind a deeper leaf would take its neighbour's new value at the same edge.
    One delay on every flop output keeps each edge's data from the edge before.
    """
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    for source in sorted(pathlib.Path(args.kit).glob("asap7sc7p5t_*_RVT_*.v")):
        text = source.read_text()
        family = source.name.split("_")[1]
        for threshold in THRESHOLDS:
            copy = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{threshold} ")
            copy = copy.replace("_ASAP7_75t_R(", f"_ASAP7_75t_{threshold}(")
            if family == "SEQ":
                copy = re.sub(r"\bbuf \((QN?),", r"buf #0.1 (\1,", copy)
            target = out / f"{family}_{threshold}.v"
            target.write_text(copy)
            written.append(target)
    if not written:
        sys.exit(f"scan_shift: no cell models in {args.kit}")

    # Fillers, decap cells and taps have no model and no signal pin
    physical = set()
    for netlist in args.netlist:
        physical.update(re.findall(r"^\s*((?:FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+)\s", pathlib.Path(netlist).read_text(), re.M))
    stubs = out / "physical.v"
    stubs.write_text("".join(f"module {name} ();\nendmodule\n" for name in sorted(physical)))
    written.append(stubs)
    (out / "models.f").write_text("".join(f"-v {path}\n" for path in written))


def read_chains(path):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) length (\d+) inversions (\d+)$", line)
        if match:
            chain, length, inversions = map(int, match.groups())
            chains[chain] = (length, inversions % 2)
        elif line.strip():
            sys.exit(f"scan_shift: unparsed line in {path}: {line}")
    if not chains:
        sys.exit(f"scan_shift: no chain in {path}")
    return chains


def stimulus(args):
    chains = read_chains(args.chains)
    count = max(chains) + 1
    cycles = max(length for length, _ in chains.values()) + args.pattern
    generator = random.Random(args.seed)
    lines = ["".join(generator.choice("01") for _ in range(count)) for _ in range(cycles)]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(cycles)


def judge(args):
    chains = read_chains(args.chains)
    count = max(chains) + 1
    applied = pathlib.Path(args.stimulus).read_text().split()
    seen = pathlib.Path(args.seen).read_text().split()
    failures = 0
    if len(seen) != len(applied) or any(len(word) != count for word in seen):
        print(f"FAIL scan_shift: {len(seen)} samples of the {len(applied)} cycles applied, or not {count} bits each")
        sys.exit(1)
    cycles = len(applied)
    for chain in sorted(chains):
        length, inverted = chains[chain]
        bit = count - 1 - chain
        given = [int(word[bit]) for word in applied]
        taken = [word[bit] for word in seen]
        expected = [str(value ^ inverted) for value in given]
        window = range(length, cycles)
        wrong = [cycle for cycle in window if taken[cycle] != expected[cycle - length]]
        polarity = "inverted" if inverted else "true"
        if window and not wrong:
            print(f"PASS chain_{chain}: {cycles - length} bits out {polarity} after exactly {length} shifts")
            continue
        failures += 1
        unknown = sum(1 for cycle in window if taken[cycle] not in "01")
        found = "no other delay or polarity matches"
        for delay in range(1, cycles - 16):
            for flip in (0, 1):
                if all(taken[cycle] == str(given[cycle - delay] ^ flip) for cycle in range(delay, cycles)):
                    found = f"the pattern comes out {'inverted' if flip else 'true'} after {delay} shifts"
                    break
            else:
                continue
            break
        print(f"FAIL chain_{chain}: {len(wrong)} of {len(window)} bits wrong after {length} shifts "
              f"({polarity} expected, {unknown} unknown); {found}")
    total = len(chains)
    print(f"scan_shift: {total - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("models")
    command.add_argument("--kit", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--netlist", nargs="+", default=[])
    command.set_defaults(run=models)
    command = commands.add_parser("stimulus")
    command.add_argument("--chains", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--pattern", type=int, default=96)
    command.add_argument("--seed", type=int, default=7)
    command.set_defaults(run=stimulus)
    command = commands.add_parser("judge")
    command.add_argument("--chains", required=True)
    command.add_argument("--stimulus", required=True)
    command.add_argument("--seen", required=True)
    command.set_defaults(run=judge)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
