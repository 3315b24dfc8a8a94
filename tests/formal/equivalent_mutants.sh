#!/usr/bin/env bash
# Proofs that survivors of the sign-off mutant draws change no output of the
# partition or the top. Each mutant is made by sed on a copy of
# partition_control or topk_merger and proved equal to the real module at its
# outputs, in every cycle, by a miter and a model checker. A control that does
# change an output must fail.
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

# Copy of topk_merger under another name, changed by one sed expression
merger_copy() {
    local name=$1 expression=$2
    sed -e "s/^module topk_merger (/module $name (/" -e "$expression" "$root/rtl/topk_merger.sv" >"$work/$name.sv"
    if cmp -s <(sed -e "s/^module $name (/module topk_merger (/" "$work/$name.sv") "$root/rtl/topk_merger.sv"; then
        echo "FAIL $name: the expression changed nothing"
        failures=$((failures + 1))
    fi
}

# Lower entry 11 (i = 3) takes its valid bit through an index with one bit
# inverted (mask 2 for bit 1, entry 9, as in the top's draw; mask 8 for bit 3,
# entry 3, which is in the upper half)
lower_valid_read() {
    echo "163s/buffer_valid\[8+i\]/buffer_valid[(8 + i) ^ ((i == 3) ? $1 : 0)]/"
}

merger_copy merger_valid_bit1_inverted "$(lower_valid_read 2)"
merger_copy merger_valid_bit3_inverted "$(lower_valid_read 8)"

# prove_merger MUTANT EXPECTED: every register starts at 0 and every input is
# free in every cycle, scan_en and core_reset included. The merger's registers
# sit behind clock gates, and PDR on the multiclock model had no verdict after
# 10 minutes even for the control. So the gates of the cell model are turned
# into register enables, and the one-clock model goes to ABC's dprove.
prove_merger() {
    local mutant=$1 expected=$2
    local job="${mutant}_zeros_all"
    cat >"$work/$job.ys" <<YS
read_slang -D MUTANT=$mutant --top topk_merger_miter $root/tests/formal/icg_cell.sv $root/rtl/clock_gate.sv $root/rtl/topk_merger.sv $mutant.sv $root/tests/formal/topk_merger_miter.sv
prep -top topk_merger_miter
flatten
memory_map

# Every register on core_clk, the gated ones with an enable
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
select -assert-min 100 t:\$*ff*
select -assert-none t:\$*ff* w:core_clk %co:+[CLK] t:\$*ff* %i %d

# Zero start, asserts as the model's outputs
setundef -zero -init
chformal -lower
formalff -clk2ff
dffunmap
techmap
opt -fast
aigmap
opt_clean
write_aiger -zinit $job.aig
YS
    (cd "$work" && timeout 300 yosys -q -l "$job.yosys.log" "$job.ys" &&
        timeout 300 yosys-abc -c "read_aiger $job.aig; print_stats; dprove") >"$work/$job.log" 2>&1
    local log="$work/$job.log"
    local verdict=""

    # Both asserts must reach the model as its two outputs, and a
    # counterexample must replay
    if grep -Eq 'i/o = +254/ +2 ' "$log" && ! grep -q 'verification has FAILED' "$log"; then
        if grep -q '^Networks are equivalent\.' "$log"; then
            verdict=PASS
        elif grep -q '^Networks are NOT EQUIVALENT' "$log"; then
            verdict=FAIL
        fi
    fi
    if [ "$verdict" = "$expected" ]; then
        echo "pass $job: $verdict as expected"
    else
        echo "FAIL $job: ${verdict:-no verdict}, expected $expected (see $log)"
        failures=$((failures + 1))
    fi
}

prove_merger merger_valid_bit1_inverted PASS
prove_merger merger_valid_bit3_inverted FAIL

if [ $failures -ne 0 ]; then
    echo "$failures mutant proofs failed"
    exit 1
fi
echo "all mutant proofs gave their expected verdicts"
