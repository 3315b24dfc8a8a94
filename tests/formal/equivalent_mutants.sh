#!/usr/bin/env bash
# Proofs that survivors of the sign-off mutant draws change no output of the
# partition. Each mutant is made by sed on a copy of partition_control and
# proved equal to the real module at its outputs, in every cycle, by a miter
# and a model checker. A control that does change an output must fail.
set -u

root=$(pwd)
work=${1:-build/formal/equivalent_mutants}
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
failures=0

# Copy of partition_control under another name, changed by sed expressions
control_copy() {
    local name=$1
    shift
    sed -e "s/^module partition_control$/module $name/" "$@" "$root/rtl/partition_control.sv" >"$work/$name.sv"
    if cmp -s <(sed -e "s/^module $name$/module partition_control/" "$work/$name.sv") "$root/rtl/partition_control.sv"; then
        echo "FAIL $name: the expressions changed nothing"
        failures=$((failures + 1))
    fi
}

# Phase bit read inverted at the register's output (mask 2 for bit 1, 1 for
# bit 0). Sign-off's netlist keeps the register's hold path as a multiplexer
# from that output, so the inverted value is also what an idle cycle writes
# back; the _enable copy holds the register's own value instead.
phase_read() {
    echo "s/^  logic \[CHUNK_BITS-1:0\] phase;\$/  logic [CHUNK_BITS-1:0] phase_q;\n  logic [CHUNK_BITS-1:0] phase;\n  assign phase = phase_q ^ CHUNK_BITS'($1);/"
}
phase_write='s/^      phase <= /      phase_q <= /'
phase_hold="/row <= row + ROW_BITS'(1);/{n;n;s/^    end\$/    end else begin\\n      phase_q <= phase;\\n    end/}"

control_copy phase_bit1_inverted -e "$(phase_read 2)" -e "$phase_write" -e "$phase_hold"
control_copy phase_bit1_inverted_enable -e "$(phase_read 2)" -e "$phase_write"
control_copy phase_bit0_inverted -e "$(phase_read 1)" -e "$phase_write" -e "$phase_hold"

# The active flag cleared at phase 0 of the last row instead of phase 3.
# Only the read address differs afterwards, while no read is requested.
control_copy active_clear_early -e "s/^    end else if (active & last_phase & last_row) begin\$/    end else if (active \& last_row) begin/"

# prove MUTANT START EXPECTED [COMPARE]: START is zeros (every register starts
# at 0, as sign-off's proofs do) or free_phase (both phase registers start
# anywhere); COMPARE is all (every output in every cycle) or
# address_with_request
prove() {
    local mutant=$1 start=$2 expected=$3 compare=${4:-all}
    local job="${mutant}_${start}_$compare"
    local free=""
    local defines="-D MUTANT=$mutant"
    if [ "$start" = free_phase ]; then
        free="setattr -unset init w:original.phase w:mutant.phase_q"
    fi
    if [ "$compare" = address_with_request ]; then
        defines="$defines -D ADDRESS_WITH_REQUEST"
    fi
    cat >"$work/$job.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_slang $defines --top partition_control_miter selenge_pkg.sv partition_control.sv $mutant.sv partition_control_miter.sv
prep -top partition_control_miter
flatten
setundef -zero -init
$free

[files]
$root/rtl/selenge_pkg.sv
$root/rtl/partition_control.sv
$work/$mutant.sv
$root/tests/formal/partition_control_miter.sv
SBY
    (cd "$work" && timeout 300 sby -f "$job.sby") >"$work/$job.log" 2>&1
    local verdict
    verdict=$(grep -o 'DONE ([A-Z]*' "$work/$job.log" | tail -n 1 | sed 's/DONE (//')
    if [ "$verdict" = "$expected" ]; then
        echo "pass $job: $verdict as expected"
    else
        echo "FAIL $job: ${verdict:-no verdict}, expected $expected (see $work/$job.log)"
        failures=$((failures + 1))
    fi
}

for start in zeros free_phase; do
    prove phase_bit1_inverted "$start" PASS
    prove phase_bit1_inverted_enable "$start" PASS
    prove phase_bit0_inverted "$start" FAIL
done
prove active_clear_early zeros PASS address_with_request
prove active_clear_early zeros FAIL all

if [ $failures -ne 0 ]; then
    echo "$failures mutant proofs failed"
    exit 1
fi
echo "all mutant proofs gave their expected verdicts"
