#!/bin/bash
# Synthesis on the stripped platform takes the 256x64 macro and refuses the 256x128 one.
# Make passes the synthesis command and its settings in the environment.
set -uo pipefail

out=${1:?output folder}
cases=tests/cases
mkdir -p "$out"
status=0

synthesize() {
    local design=$1
    DESIGN=$design RTL_FILES=$cases/$design.sv SDC=$cases/macro_row.sdc \
        NETLIST=$out/$design.v CELL_COUNT=$out/$design.count \
        $SYNTH_CMD > "$out/$design.log" 2>&1
}

# Control: the same design on the kept macro must build
if synthesize kept_macro && grep -q "fakeram_256x64" "$out/kept_macro.v"; then
    echo "PASS kept_macro: synthesized with fakeram_256x64"
else
    echo "FAIL kept_macro: synthesis failed or lost the macro (see $out/kept_macro.log)"
    status=1
fi

# The withdrawn macro must stop synthesis, and by its name
if synthesize withdrawn_macro; then
    echo "FAIL withdrawn_macro: synthesis passed with fakeram_256x128"
    status=1
elif grep -q "fakeram_256x128" "$out/withdrawn_macro.log"; then
    echo "PASS withdrawn_macro: synthesis failed on fakeram_256x128"
    grep -m1 "fakeram_256x128" "$out/withdrawn_macro.log"
else
    echo "FAIL withdrawn_macro: synthesis failed for another reason (see $out/withdrawn_macro.log)"
    status=1
fi

exit $status
