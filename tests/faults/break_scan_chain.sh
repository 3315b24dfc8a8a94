#!/bin/bash
# deliberate test bug: one scan flop of the routed partition netlist takes a
# constant on its scan input, which cuts whichever chain holds it. Used by the
# faults of sign-off only, on its copy of the build.
set -euo pipefail

netlist=${1:?routed netlist}
awk '!done && /\.SI\(/ {sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1} {print}' "$netlist" > "$netlist.broken"
if cmp -s "$netlist" "$netlist.broken"; then
    echo "break_scan_chain: no scan input found in $netlist" >&2
    exit 1
fi
mv "$netlist.broken" "$netlist"
echo "break_scan_chain: the first scan input of $netlist is tied low"
