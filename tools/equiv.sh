#!/bin/bash
# Equivalence of a layout netlist with the RTL: gatesyn writes the reference, eqcheck proves the netlist
set -uo pipefail

: "${TOP:?}" "${RTL_FILES:?}" "${LIB_FILES:?}" "${NETLIST:?}" "${STAGES:?}" "${CLOCKS:?}" "${WORK:?}"
# Inputs held in the functional mode (port=value) and outputs that only the layout drives
HOLD=${HOLD:-}
REMOVED_PORTS=${REMOVED_PORTS:-}
THREADS=${THREADS:-8}
BUDGET=${EQUIV_BUDGET_S:-1200}

fail() {
    echo "equivalence: $*" >&2
    exit 1
}

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs in in/.
mkdir -p "$WORK"
work=$(realpath "$WORK")
rm -rf "$work"
mkdir -p "$work/in"
repository=$(pwd)

lists() {
    local prefix=$1
    shift
    for item in "$@"; do
        printf "%s'%s'" "$prefix" "$item"
        prefix=", "
    done
}

# Reference: the RTL as one flat module, without the outputs the layout added
libraries=()
library_options=()
for library in $LIB_FILES; do
    [ -f "$library" ] || fail "no library $library"
    libraries+=("$(realpath "$library")")
    library_options+=(--lib "$(realpath "$library")")
done
remove_options=()
for port in $REMOVED_PORTS; do
    remove_options+=(--remove-port "$port")
done
gatesyn ref --top "$TOP" "${library_options[@]}" "${remove_options[@]}" \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" $RTL_FILES > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; fail "the reference of $TOP was not written"; }

# x, z and undriven nets in the RTL would need golden_x: dont_care, which
# lets more pass; the check stops instead and names them.
if grep -E "^(x|z|undriven|full_case|parallel_case|latch|stop) " "$work/in/ref.findings"; then
    fail "the RTL holds what the reference writes as x or cannot write (above, from $work/in/ref.findings)"
fi

# Candidate: a copy of the netlist without the added outputs
if [ -n "$REMOVED_PORTS" ]; then
    python3 "$repository/scripts/remove_ports.py" "$NETLIST" "$work/in/net.v" $REMOVED_PORTS \
        || fail "the ports '$REMOVED_PORTS' could not be taken off $NETLIST"
else
    cp "$NETLIST" "$work/in/net.v"
fi
cp -R "$(realpath "$STAGES")" "$work/in/stages" || fail "no synthesis stages in $STAGES"

# Job, as gatesyn help ref gives it, with the clocks and held inputs
constants=""
for pair in $HOLD; do
    constants="${constants:+$constants, }${pair%%=*}: ${pair#*=}"
done
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$TOP'"
    echo "verilog_design2_top: '$TOP'"
    echo "liberty_files: [$(lists "" "${libraries[@]}")]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$(lists "" $CLOCKS)]"
    [ -n "$constants" ] && echo "constants: {$constants}"
    echo "hints: ['in/stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: $BUDGET"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work" || fail "no working folder $work"
eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -h "Verdict:" run.log | sed 's/^.*\[eqcheck\] //'
case $status in
    0) echo "equivalence: $NETLIST equals the RTL of $TOP" ;;
    1) fail "$NETLIST differs from the RTL of $TOP (exit 1), see $work/run.log and $work/report.json" ;;
    2) fail "no answer within the budget or the search (exit 2): not proved, see $work/run.log" ;;
    *) fail "the check could not run (exit $status), see $work/run.log" ;;
esac
