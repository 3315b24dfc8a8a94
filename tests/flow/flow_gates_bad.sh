#!/bin/bash
# Each check of ci-flow and ci-equivalence must fail, through its make target, on a spoiled copy of
# its input, and pass on the input itself. Make passes the stage folder, a make command for the
# same build, the layout command and the flow's settings in the environment.
set -uo pipefail

stage_dir=${1:?stage folder}
out=${2:?output folder}
: "${CHECK_STAGE:?}" "${PNR_CMD:?}" "${GATE_MAKE:?}" "${SDC:?}"
rm -rf "$out"
mkdir -p "$out"
status=0
count=0
failed=0

# expect NAME EXPECTED TARGET [VARIABLE=VALUE ..]: the target must stop, print EXPECTED and say so
expect() {
    local name=$1 expected=$2 target=$3
    shift 3
    $GATE_MAKE "$target" P_GATE_DIR="$out/$name" "$@" > "$out/$name.log" 2>&1
    local code=$?
    count=$((count + 1))
    if [ $code -ne 0 ] && grep -qF -- "$expected" "$out/$name.log" && grep -q "CHECK FAILED" "$out/$name.log"; then
        echo "PASS $name: $target failed with '$expected'"
    else
        echo "FAIL $name: $target exited $code without '$expected' and CHECK FAILED (see $out/$name.log)"
        failed=$((failed + 1))
        status=1
    fi
}

# expect_pass NAME TARGET [VARIABLE=VALUE ..]: the control case, without which a failure proves nothing
expect_pass() {
    local name=$1 target=$2
    shift 2
    $GATE_MAKE "$target" P_GATE_DIR="$out/$name" "$@" > "$out/$name.log" 2>&1
    local code=$?
    count=$((count + 1))
    if [ $code -eq 0 ]; then
        echo "PASS $name: $target passes"
    else
        echo "FAIL $name: $target exited $code on an unspoiled input (see $out/$name.log)"
        failed=$((failed + 1))
        status=1
    fi
}

# ---------------------------------------------------------------- Constraints

expect_pass constraints_func gate-constraints-func
expect_pass constraints_shift gate-constraints-shift

# Score outputs without an output delay, in both modes
sed '/^set_output_delay.*\$score_outputs/d' "$SDC" > "$out/no_score_delay.sdc"
expect unconstrained_func "FAIL unconstrained/func: 17 endpoints" gate-constraints-func GATE_SDC="$out/no_score_delay.sdc"
expect unconstrained_shift "FAIL unconstrained/shift: 17 endpoints" gate-constraints-shift GATE_SDC="$out/no_score_delay.sdc"

# Scan output delays given in the functional mode only
sed -E 's/^(set_output_delay .*scan_out.*)$/if {$mode eq "func"} { \1 }/' "$SDC" > "$out/scan_func_only.sdc"
expect_pass scan_func_only_func gate-constraints-func GATE_SDC="$out/scan_func_only.sdc"
expect scan_func_only_shift "FAIL unconstrained/shift: 2 endpoints" gate-constraints-shift GATE_SDC="$out/scan_func_only.sdc"

# A misspelled port among the patterns of a list
sed 's/query_chunk\[\*\]/query_chunks[*]/' "$SDC" > "$out/port.sdc"
expect port_unmatched "get_ports query_chunks[*]" gate-constraints-func GATE_SDC="$out/port.sdc"

# Pins, cells, nets and clocks that do not exist, one query each, -quiet or not
spoil_query() {
    local name=$1 line=$2 expected=$3
    { cat "$SDC"; echo "$line"; } > "$out/$name.sdc"
    expect "$name" "$expected" gate-constraints-func GATE_SDC="$out/$name.sdc"
}
spoil_query pin_unmatched 'set_disable_timing [get_pins u_no_such_cell/A]' "get_pins u_no_such_cell/A"
spoil_query cell_unmatched 'set_disable_timing [get_cells -quiet u_no_such_cell]' "get_cells u_no_such_cell"
spoil_query net_unmatched 'set_load 1 [get_nets no_such_net]' "get_nets no_such_net"
spoil_query clock_unmatched 'set_clock_uncertainty 5 [get_clocks no_such_clock]' "get_clocks no_such_clock"

# ---------------------------------------------------------------- Macros

placed="$stage_dir/$CHECK_STAGE.def"
expect_pass floorplan gate-floorplan

macro_line() {
    grep -E "u_key_ram_$1[^ ]* fakeram_256x64 " "$placed" | sed -E 's/.*\( ([0-9]+) ([0-9]+) \) ([A-Z]+) ;.*/\1 \2 \3/'
}
move_macro() {
    local index=$1 x=$2 y=$3 orient=$4 def=$5
    sed -E "/u_key_ram_$index[^ ]* fakeram_256x64 /s/\( [0-9]+ [0-9]+ \) [A-Z]+ ;/( $x $y ) $orient ;/" "$placed" > "$def"
}
read -r x0 y0 orient0 <<< "$(macro_line 0)"
read -r x4 y4 orient4 <<< "$(macro_line 4)"

# Macro 4 turned to MY, its pins away from the channel
move_macro 4 "$x4" "$y4" FN "$out/orientation.def"
expect macro_orientation "FAIL macro_pair_0" gate-floorplan GATE_DEF="$out/orientation.def"

# Macro 4 slid west onto macro 0
move_macro 4 $((x0 + 4000)) "$y4" "$orient4" "$out/overlap.def"
expect macro_overlap "FAIL macro_overlap" gate-floorplan GATE_DEF="$out/overlap.def"

# Macro 0 moved into the die margin, outside the core
move_macro 0 0 "$y0" "$orient0" "$out/outside.def"
expect macro_outside "FAIL macro_inside" gate-floorplan GATE_DEF="$out/outside.def"

# Macro 0 raised by a quarter of an M4 track pitch
move_macro 0 "$x0" $((y0 + 12)) "$orient0" "$out/off_grid.def"
expect macro_off_grid "FAIL macro_grid" gate-floorplan GATE_DEF="$out/off_grid.def"

# ---------------------------------------------------------------- Supply

spoil_supply() {
    env STAGE_DIR="$stage_dir" SPOIL="$1" SPOILED_DIR="$out/supply_$1" $PNR_CMD tests/flow/spoil_supply.tcl \
        > "$out/spoil_$1.log" 2>&1 || echo "spoiling $1 failed (see $out/spoil_$1.log)"
}
expect_pass supply gate-supply
spoil_supply open_pin
expect supply_open_pin "FAIL supply_pins_connected" gate-supply GATE_STAGE_DIR="$out/supply_open_pin"
spoil_supply wrong_net
expect supply_wrong_net "FAIL supply_pins_nets" gate-supply GATE_STAGE_DIR="$out/supply_wrong_net"
spoil_supply grid
expect supply_grid "FAIL grid_VDD" gate-supply GATE_STAGE_DIR="$out/supply_grid"

# ---------------------------------------------------------------- Equivalence

# One AND gate of the stitched netlist turned into an OR
awk 'BEGIN {done = 0} !done && /^ AND2x2_ASAP7_75t_R / {sub(/AND2x2_ASAP7_75t_R/, "OR2x2_ASAP7_75t_R"); done = 1} {print}' \
    "$stage_dir/$CHECK_STAGE.v" > "$out/gate_changed.v"
if cmp -s "$stage_dir/$CHECK_STAGE.v" "$out/gate_changed.v"; then
    echo "FAIL equivalence_gate: the netlist has no AND2x2_ASAP7_75t_R to change"
    failed=$((failed + 1))
    status=1
else
    expect equivalence_gate "differs from the RTL" ci-equivalence GATE_NETLIST="$out/gate_changed.v"
fi

echo "$((count - failed)) passed, $failed failed"
exit $status
