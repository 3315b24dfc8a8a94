#!/usr/bin/env python3
"""A routed DEF with some of its nets taken from another DEF of the same design."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="the DEF whose every other net stays as it is")
parser.add_argument("--routed", required=True, help="the DEF that holds the nets to take")
parser.add_argument("--nets", required=True, help="file of net names, one a line")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"def_splice: {message}")


def nets_section(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        fail(f"{path} has no NETS section")
    blocks = {}
    order = []
    for block in re.findall(r"^    - .*?;\n", match.group(2), re.S | re.M):
        name = block.split()[1]
        blocks[name] = block
        order.append(name)
    if len(order) != int(match.group(1)):
        fail(f"{path} declares {match.group(1)} nets and holds {len(order)}")
    return match, blocks, order


base_text = open(args.base).read()
routed_text = open(args.routed).read()
names = [line.strip() for line in open(args.nets) if line.strip()]
if not names:
    fail(f"{args.nets} names no net")

base_match, base_blocks, base_order = nets_section(base_text, args.base)
_, routed_blocks, _ = nets_section(routed_text, args.routed)

for name in names:
    if name not in routed_blocks:
        fail(f"{args.routed} has no net {name}")
    pins = re.findall(r"\( \S+ \S+ \)", routed_blocks[name].split("+")[0])
    if len(pins) > 1 and "+ ROUTED" not in routed_blocks[name]:
        fail(f"{name} has {len(pins)} pins and no wires in {args.routed}")

# Taken nets replace their old blocks in place; new nets go at the end
blocks = dict(base_blocks)
order = list(base_order)
for name in names:
    if name not in blocks:
        order.append(name)
    blocks[name] = routed_blocks[name]

section = f"NETS {len(order)} ;\n" + "".join(blocks[name] for name in order) + "END NETS\n"
text = base_text[:base_match.start()] + section + base_text[base_match.end():]
open(args.output, "w").write(text)
print(f"def_splice: {len(names)} nets from {args.routed}, {len(order) - len(names)} kept from {args.base}")
