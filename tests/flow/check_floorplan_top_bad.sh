#!/bin/bash
# The floorplan check must fail on stitched tops whose pins or chains break
# its targets. Each case spoils one thing in a copy of the stitched DEF and
# names the item that must then FAIL. Make passes the check command and its
# settings in the environment.
set -uo pipefail

stitched=${1:?stitched DEF}
out=${2:?output folder}
mkdir -p "$out"
status=0

# run_case NAME EXPECTED DEF [VAR=VALUE ..]
run_case() {
    local name=$1 expected=$2 def=$3
    shift 3
    env "$@" CHECK_DEF="$def" $CHECK_CMD > "$out/$name.log" 2>&1
    local code=$?
    if [ $code -ne 0 ] && grep -q "$expected" "$out/$name.log"; then
        echo "PASS $name: the check failed with '$expected'"
    else
        echo "FAIL $name: exit $code, no '$expected' (see $out/$name.log)"
        status=1
    fi
}

# spoil NAME VAR=VALUE ..: a copy of the stitched DEF with its chains spoiled
spoil() {
    local name=$1
    shift
    if ! env "$@" CHECK_DEF="$stitched" SPOILED_DEF="$out/$name.def" \
        openroad -no_splash -exit tests/flow/spoil_chains.tcl > "$out/$name.spoil.log" 2>&1; then
        echo "FAIL $name: the DEF could not be spoiled (see $out/$name.spoil.log)"
        status=1
        return 1
    fi
}

# The untouched layout must pass, or the cases below prove nothing
env CHECK_DEF="$stitched" $CHECK_CMD > "$out/stitched.log" 2>&1
if [ $? -eq 0 ]; then
    echo "PASS stitched: the check passes on the stitched DEF"
else
    echo "FAIL stitched: the check fails on the stitched DEF (see $out/stitched.log)"
    status=1
fi

# Core chain 18 runs on into chain 19, which is then twice the partitions' length
spoil joined SPOIL=join JOIN_FROM=18 JOIN_INTO=19 \
    && run_case joined "FAIL chain_length" "$out/joined.def"

# The fabric chain ends on a synchronizer's first stage
spoil sync_end SPOIL=sync_end SYNC_CHAIN=17 \
    && run_case sync_end "FAIL chain_17: ends on a synchronizer's first stage" "$out/sync_end.def"

# A scan flop cut out of its chain
awk 'BEGIN {done = 0} /^NETS/ {nets = 1}
     nets && !done && /\( [^ ]+ SI \)/ {sub(/\( [^ ]+ SI \)/, ""); done = 1}
     {print}' "$stitched" > "$out/chain.def"
run_case chain "FAIL chain_cover" "$out/chain.def"

# scan_out[21] moved to the east edge
awk '/^DIEAREA/ {east = $7} /^ *- scan_out\[21\] / {moving = 1}
     moving && /\+ (PLACED|FIXED) \(/ {sub(/\( -?[0-9]+ /, "( " east " "); moving = 0} {print}' \
    "$stitched" > "$out/pin_side.def"
run_case pin_side "FAIL pin_sides" "$out/pin_side.def"

exit $status
