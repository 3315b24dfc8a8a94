#!/usr/bin/env python3
"""Design description of one level for the grade's bench: the sources from a patched copy, at a given core period."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="the patched copy's description of selenge_idx")
parser.add_argument("--level", required=True, help="the level's description, designs/NAME.json")
parser.add_argument("--sources", required=True, help="folder of the patched copy")
parser.add_argument("--period-ps", required=True, type=int, help="core_clk period")
parser.add_argument("--output", required=True)
args = parser.parse_args()

top = json.load(open(args.top))
design = json.load(open(args.level))


def copied(path):
    return path if path.startswith("tests/") else f"{args.sources}/{path}"


# The partition keeps its own files and instance, and is tested where it
# stands with the top's bench, runs and RTL
if design["top"] != "selenge_idx":
    others = [name for name in top["files"] if name not in design["files"]]
    design["bench"]["files"] = others + top["bench"]["files"]
    design["bench"]["plusargs"] = top["bench"]["plusargs"]
else:
    design["bench"] = top["bench"]
design["files"] = [copied(name) for name in design["files"]]
design["bench"]["files"] = [copied(name) for name in design["bench"]["files"]]

core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(core) != 1:
    raise SystemExit(f"grade_design: {args.level} has no single core_clk")
core[0]["period_ns"] = args.period_ps / 1000
core[0]["target_ns"] = args.period_ps / 1000

with open(args.output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
