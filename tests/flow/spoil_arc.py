#!/usr/bin/env python3
"""Scale the clock-to-output delays of one output pin in a copy of a timing view."""

import re
import sys
from pathlib import Path

source, target, pin, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
lines = Path(source).read_text().splitlines(keepends=True)
inside = False
delay_table = False
scaled = 0
for number, line in enumerate(lines):
    if re.match(rf'\s*pin\("{re.escape(pin)}"\)\s*\{{', line):
        inside = True
    elif inside and re.match(r'\s*(pin|bus)\(', line):
        inside = False
    if not inside:
        continue
    if re.match(r"\s*cell_(rise|fall)\(", line):
        delay_table = True
    elif re.match(r"\s*(rise|fall)_transition\(", line):
        delay_table = False
    if delay_table and '"' in line:
        lines[number] = re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?",
                               lambda match: f"{float(match.group(0)) * factor:.2f}", line)
        scaled += 1
if not scaled:
    sys.exit(f"spoil_arc: {pin} has no clock-to-output table in {source}")
Path(target).write_text("".join(lines))
print(f"spoil_arc: {scaled} rows of {pin} scaled by {factor}")
