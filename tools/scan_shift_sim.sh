#!/usr/bin/env bash
# Shift simulation of a routed netlist in poppy, four states, without timing
# usage: scan_shift_sim.sh DIR CHAINS CYCLES STIMULUS SEEN MODELS_F SLICE(0|1) FILES...
set -euo pipefail

dir=$1 chains=$2 cycles=$3 stimulus=$4 seen=$5 models=$6 slice=$7
shift 7
mkdir -p "$dir"
defines=(+define+CHAINS="$chains")
if [ "$slice" = 1 ]; then
    defines+=(+define+SLICE)
fi
exec poppy sim -nospecify --threads "${THREADS:-8}" --timescale 1ns/10ps "${defines[@]}" \
    -f "$models" "$@" tests/scan/scan_shift_tb.sv --top scan_shift_tb \
    +cycles="$cycles" +stimulus="$stimulus" +seen="$seen"
