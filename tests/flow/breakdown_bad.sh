#!/bin/bash
# The partition's breakdown must fail on spoiled copies of its inputs. Each
# case spoils one thing and names the item that must then FAIL. Make passes
# the make command with the partition's stage settings and the Python.
set -uo pipefail

signoff=${1:?sign-off run folder of the partition}
out=${2:?output folder}
rm -rf "$out" && mkdir -p "$out"
status=0

judge() {
    local name=$1 code=$2 expected=$3 log=$4
    if [ "$code" -ne 0 ] && grep -q "^$expected" "$log"; then
        echo "PASS $name: the breakdown failed with '$expected'"
    else
        echo "FAIL $name: exit $code, no '$expected' (see $log)"
        status=1
    fi
}

# A copy of the sign-off run that the breakdown reads
copy_run() {
    mkdir -p "$out/$1/run/power"
    cp "$signoff/report.json" "$out/$1/run/"
    cp "$signoff"/power/{instances.tsv,power.tcl,power.log} "$out/$1/run/power/"
    echo "$out/$1/run"
}

# run_make NAME EXPECTED: the level on the spoiled copy of NAME
run_make() {
    $BREAKDOWN_MAKE breakdown-score_partition BREAKDOWN_PARTITION_SIGNOFF="$out/$1/run" \
        BREAKDOWN_OUT="$out/$1" > "$out/$1.log" 2>&1
    judge "$1" $? "$2" "$out/$1.log"
}

# run_python NAME EXPECTED ARGS..: one part of the breakdown on spoiled files
run_python() {
    local name=$1 expected=$2
    shift 2
    $PYTHON scripts/breakdown.py "$@" > "$out/$name.log" 2>&1
    judge "$name" $? "$expected" "$out/$name.log"
}

# The untouched run must pass, or the cases below prove nothing
good=$out/good
$BREAKDOWN_MAKE breakdown-score_partition BREAKDOWN_PARTITION_SIGNOFF="$signoff" BREAKDOWN_OUT="$good" \
    > "$out/good.log" 2>&1
if [ $? -eq 0 ]; then
    echo "PASS good: the breakdown passes on sign-off's own run"
else
    echo "FAIL good: the breakdown fails on sign-off's own run (see $out/good.log)"
    exit 1
fi
level=$good/score_partition

# Sign-off's power table cut in the middle of a row
run=$(copy_run table_cut)
head -c $(( $(stat -c %s "$signoff/power/instances.tsv") / 2 )) "$signoff/power/instances.tsv" > "$run/power/instances.tsv"
run_make table_cut "FAIL power/table"

# The table cut after a thousand whole rows
run=$(copy_run table_rows)
head -n 1000 "$signoff/power/instances.tsv" > "$run/power/instances.tsv"
run_make table_rows "FAIL power/instances"

# One row's total power is no number
run=$(copy_run table_word)
awk -F'\t' -v OFS='\t' 'NR == 500 {$6 = "n/a"} {print}' "$signoff/power/instances.tsv" > "$run/power/instances.tsv"
run_make table_word "FAIL power/table"

# Sign-off's power_mw 1 mW above what the table and the estimates give
run=$(copy_run power_off)
$PYTHON -c 'import json, sys; r = json.load(open(sys.argv[1])); r["figures"]["power_mw"] += 1.0; json.dump(r, open(sys.argv[1], "w"))' \
    "$run/report.json"
run_make power_off "FAIL power/total"

# Sign-off's placed_cells one above the placed kinds
run=$(copy_run placed_off)
$PYTHON -c 'import json, sys; r = json.load(open(sys.argv[1])); r["figures"]["placed_cells"] += 1; json.dump(r, open(sys.argv[1], "w"))' \
    "$run/report.json"
run_make placed_off "FAIL placed/total"

# A hold buffer renamed to a name that no step of the flow gives
mkdir -p "$out/unknown_name"
name=$(awk -F'\t' '$1 ~ /^hold[0-9]+$/ {print $1; exit}' "$level/cells.tsv")
for file in cells nets; do
    sed -E "s/(^|[ \t])$name([/\t])/\1mystery_cell\2/" "$level/$file.tsv" > "$out/unknown_name/$file.tsv"
done
run_python unknown_name "FAIL kinds/names" kinds --level score_partition --cells "$out/unknown_name/cells.tsv" \
    --nets "$out/unknown_name/nets.tsv" --placement-def "$BREAKDOWN_PLACEMENT" --out "$out/unknown_name/kinds.tsv"

# The shift mode's hold table without its last ten rows
mkdir -p "$out/hold_rows"
head -n -10 "$level/hold_shift.tsv" > "$out/hold_rows/hold_shift.tsv"
run_python hold_rows "FAIL hold/endpoints" hold --level score_partition --kinds "$level/kinds.tsv" \
    --endpoints "func=$level/hold_func.tsv" --endpoints "shift=$out/hold_rows/hold_shift.tsv" --out "$out/hold_rows/hold.rst"

# One hold buffer missing from both modes' tables
mkdir -p "$out/hold_buffer"
buffer=$(awk -F'\t' 'NR == 2 {print $1}' "$level/hold_func.tsv")
for mode in func shift; do
    awk -F'\t' -v buffer="$buffer" '$1 != buffer' "$level/hold_$mode.tsv" > "$out/hold_buffer/hold_$mode.tsv"
done
run_python hold_buffer "FAIL hold/buffers" hold --level score_partition --kinds "$level/kinds.tsv" \
    --endpoints "func=$out/hold_buffer/hold_func.tsv" --endpoints "shift=$out/hold_buffer/hold_shift.tsv" \
    --out "$out/hold_buffer/hold.rst"

# A slack that is no number
mkdir -p "$out/hold_word"
awk -F'\t' -v OFS='\t' 'NR == 20 {$4 = "x"} {print}' "$level/hold_func.tsv" > "$out/hold_word/hold_func.tsv"
run_python hold_word "FAIL hold/endpoints" hold --level score_partition --kinds "$level/kinds.tsv" \
    --endpoints "func=$out/hold_word/hold_func.tsv" --endpoints "shift=$level/hold_shift.tsv" --out "$out/hold_word/hold.rst"

exit $status
