#!/bin/bash
# The floorplan check must fail on placed partitions that break its targets.
# Each case spoils one thing in a copy of the placed DEF (or in the settings)
# and names the item that must then FAIL. Make passes the check command and
# its settings in the environment.
set -uo pipefail

placed=${1:?placed DEF}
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

# The untouched layout must pass, or the cases below prove nothing
env CHECK_DEF="$placed" $CHECK_CMD > "$out/placed.log" 2>&1
if [ $? -eq 0 ]; then
    echo "PASS placed: the check passes on the placed DEF"
else
    echo "FAIL placed: the check fails on the placed DEF (see $out/placed.log)"
    status=1
fi

# Macro 0 turned to R0, its pins away from the channel
sed -E '/u_key_ram_0[^ ]* fakeram_256x64 /s/\) FN ;/) N ;/' "$placed" > "$out/orientation.def"
run_case orientation "FAIL macro_pair_0" "$out/orientation.def"

# query_start moved to the outer edge
awk '/^    - query_start \+ NET/ {moving = 1}
     moving && /\+ PLACED/ {sub(/\( [0-9]+ [0-9]+ \)/, "( " 2000 " 42 )"); moving = 0}
     {print}' "$placed" > "$out/pin_side.def"
run_case pin_side "FAIL pin_sides" "$out/pin_side.def"

# A scan flop cut out of its chain
awk 'BEGIN {done = 0} /^NETS/ {nets = 1}
     nets && !done && /\( [^ ]+ SI \)/ {sub(/\( [^ ]+ SI \)/, ""); done = 1}
     {print}' "$placed" > "$out/chain.def"
run_case chain "FAIL chain_cover" "$out/chain.def"

# A scan flop dropped 0.5 um beside macro 0's pin edge
macro=$(grep -E "u_key_ram_0[^ ]* fakeram_256x64 " "$placed" | sed -E 's/.*\( ([0-9]+) ([0-9]+) \).*/\1 \2/')
read -r macro_x macro_y <<< "$macro"
awk -v x=$((macro_x + 17220)) -v y=$((macro_y + 21060)) \
    'BEGIN {done = 0} !done && / SDFHx[1-4]_ASAP7_75t_[A-Z]+ \+ PLACED/ {sub(/\( [0-9]+ [0-9]+ \)/, "( " x " " y " )"); done = 1}
     {print}' "$placed" > "$out/keepout.def"
run_case keepout "FAIL keepout" "$out/keepout.def"

# A die stretched sideways
awk '/^DIEAREA/ {sub(/\( [0-9]+ [0-9]+ \) ;/, "( 200000 " $8 " ) ;")} {print}' "$placed" > "$out/outline.def"
run_case outline "FAIL outline" "$out/outline.def"

# The flow set to route above the partition's top layer
run_case routing_layers "FAIL routing_layers" "$placed" ROUTING_LAYERS=M2-M7

# A key macro on the withdrawn 256x128 master cannot even be read
sed -E '/u_key_ram_0[^ ]* fakeram_256x64 /s/fakeram_256x64/fakeram_256x128/' "$placed" > "$out/withdrawn.def"
run_case withdrawn "fakeram_256x128" "$out/withdrawn.def"

exit $status
