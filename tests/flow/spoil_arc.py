#!/usr/bin/env python3
"""Scale the clock-to-output delays of one output pin, or the setup arcs of one input pin, in a copy of a timing view."""

import re
import sys
from pathlib import Path

source, target, pin, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
kind = sys.argv[5] if len(sys.argv) > 5 else "output"
if kind not in ("output", "setup"):
    sys.exit(f"spoil_arc: unknown kind {kind}")
lines = Path(source).read_text().splitlines(keepends=True)
inside = False
setup_group = False
table = False
scaled = 0
for number, line in enumerate(lines):
    if re.match(rf'\s*pin\("{re.escape(pin)}"\)\s*\{{', line):
        inside = True
    elif inside and re.match(r'\s*(pin|bus)\(', line):
        inside = False
    if not inside:
        continue
    if re.match(r"\s*timing\(\)", line):
        setup_group = False
    if re.match(r"\s*timing_type\s*:\s*setup_rising\s*;", line):
        setup_group = True
    if kind == "output":
        if re.match(r"\s*cell_(rise|fall)\(", line):
            table = True
        elif re.match(r"\s*(rise|fall)_transition\(", line):
            table = False
    else:
        table = setup_group and (re.match(r"\s*(rise|fall)_constraint\(", line) is not None or
                                 (table and not re.match(r"\s*\}", line)))
    if table and '"' in line:
        lines[number] = re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?",
                               lambda match: f"{float(match.group(0)) * factor:.2f}", line)
        scaled += 1
if not scaled:
    sys.exit(f"spoil_arc: {pin} has no {'clock-to-output' if kind == 'output' else 'setup'} table in {source}")
Path(target).write_text("".join(lines))
print(f"spoil_arc: {scaled} rows of {pin} scaled by {factor}")
