#!/usr/bin/env bash
# Survivors of sign-off's mutant draws against the unit benches. Each
# mutant is made by sed on a scratch copy of the RTL; the unit bench named
# with it must fail on the copy and pass on the real RTL.
set -u

root=$(pwd)
work=${1:-build/unit/enable_mutants}
runner="$root/tools/unit_benches.sh"
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
missed=0
caught=0

# A scratch tree with the real RTL and unit benches
fresh_tree() {
    local tree=$1
    mkdir -p "$tree/tests"
    cp -r "$root/rtl" "$tree/rtl"
    cp -r "$root/tests/unit" "$tree/tests/unit"
    cp -r "$root/tests/cases" "$tree/tests/cases"
    cp -r "$root/tb" "$tree/tb"
}

# Run bench groups in a tree; prints the failed runs and returns the runner's status
run_groups() {
    local tree=$1
    shift
    (cd "$tree" && UNIT_BUILD="$tree/logs" "$runner" "$@") >"$tree/runner.log" 2>&1
    local status=$?
    grep '^FAIL ' "$tree/runner.log" | sed 's/ (see .*//; s/^FAIL //' | tr '\n' ' '
    return $status
}

# A copy of one module under another name with one change, for a mutant
# that sits in a single instance
mutant_module() {
    local file=$1 module=$2 copy=$3 expression=$4
    sed -e "s/^module $module (/module $copy (/" -e "$expression" "$root/rtl/$file" >>"rtl/$file"
}

# mutant NAME GROUPS: sed commands follow on standard input, one a line, as
# FILE|EXPRESSION, or "module FILE|MODULE|COPY|EXPRESSION"; every line must change its file
mutant() {
    local name=$1 groups=$2
    local tree="$work/$name"
    local line file expression failed status
    fresh_tree "$tree"
    while IFS= read -r line; do
        [ -n "$line" ] || continue
        if [[ $line == module\ * ]]; then
            IFS='|' read -r file module copy expression <<<"${line#module }"
            if cmp -s <(sed -e "$expression" "$root/rtl/$file") "$root/rtl/$file"; then
                echo "MISSED $name: '$expression' does not change $module"
                missed=$((missed + 1))
                return
            fi
            (cd "$tree" && mutant_module "$file" "$module" "$copy" "$expression")
        else
            file=${line%%|*}
            expression=${line#*|}
            cp "$tree/rtl/$file" "$tree/before.sv"
            sed -i "$expression" "$tree/rtl/$file"
            if cmp -s "$tree/rtl/$file" "$tree/before.sv"; then
                echo "MISSED $name: $file was not changed by '$expression'"
                missed=$((missed + 1))
                return
            fi
        fi
    done
    failed=$(run_groups "$tree" $groups)
    status=$?
    if [ $status -ne 0 ] && [ -n "$failed" ]; then
        echo "caught $name: $failed"
        caught=$((caught + 1))
    else
        echo "MISSED $name: every run of $groups passed (see $tree/runner.log)"
        missed=$((missed + 1))
    fi
}

# Real RTL first
fresh_tree "$work/rtl_unchanged"
if failed=$(run_groups "$work/rtl_unchanged" partition crossing score vectors); then
    echo "pass real RTL: partition crossing score vectors"
else
    echo "FAIL real RTL: $failed(see $work/rtl_unchanged/runner.log)"
    exit 1
fi

# Top draw
mutant top_key_store_89_macro_enable partition <<'EOF'
key_store.sv|s/macro_enable\[macro\] = reading | write_direct\[macro\] | write_held\[macro\];/macro_enable[macro] = (macro == 0) ? 1'b1 : (reading | write_direct[macro] | write_held[macro]);/
EOF

mutant top_key_ram_17_gate_on partition <<'EOF'
module key_ram.sv|key_ram|key_ram_mutant|s/(enable | ~reset_n)/(enable | 1'b1)/
key_store.sv|s/^  key_ram u_key_ram_7 (/  key_ram_mutant u_key_ram_7 (/
EOF

mutant top_register_sync_135_snapshot crossing <<'EOF'
register_sync.sv|s/assign snapshot_load = ~count_request & ~count_acknowledge_core;/assign snapshot_load = count_request \& ~count_acknowledge_core;/
EOF

# Partition draw
mutant partition_score_partition_73_query_gate partition <<'EOF'
score_partition.sv|s/(chunk_valid_next | ~reset_n)/(chunk_valid_next | ~1'b0)/
EOF

mutant partition_clock_gate_9_product_gate partition <<'EOF'
module clock_gate.sv|clock_gate|clock_gate_mutant|s/(enable),/(1'b1),/
dot_product.sv|s/^  clock_gate u_product_gate (/  clock_gate_mutant u_product_gate (/
EOF

mutant partition_key_store_201_key_gate partition <<'EOF'
key_store.sv|s/(read_done | ~reset_n)/(group == 1 ? (read_done | ~1'b1) : (read_done | ~reset_n))/
EOF

mutant partition_dot_product_129_product_gate partition <<'EOF'
dot_product.sv|129s/(chunk_valid | ~reset_n)/(chunk_valid | 1'b0)/
EOF

mutant partition_key_ram_17_inverted partition <<'EOF'
module key_ram.sv|key_ram|key_ram_mutant|s/(enable | ~reset_n)/(enable | reset_n)/
key_store.sv|s/^  key_ram u_key_ram_0 (/  key_ram_mutant u_key_ram_0 (/
EOF

mutant partition_key_ram_17_closed_in_reset partition <<'EOF'
module key_ram.sv|key_ram|key_ram_mutant|s/(enable | ~reset_n)/(enable | 1'b0)/
key_store.sv|s/^  key_ram u_key_ram_5 (/  key_ram_mutant u_key_ram_5 (/
EOF

mutant partition_partition_control_50_pass_half partition <<'EOF'
partition_control.sv|/^      pass_half <= half;$/d
partition_control.sv|s/^endmodule/  always_ff @(posedge clock) begin\n    pass_half <= half;\n  end\n\nendmodule/
EOF

# Partition draws with --seed 1 to 3 and the default draw's other survivors
mutant partition_key_ram_17_closed_in_reset_0 partition <<'EOF'
module key_ram.sv|key_ram|key_ram_mutant|s/(enable | ~reset_n)/(enable | 1'b0)/
key_store.sv|s/^  key_ram u_key_ram_0 (/  key_ram_mutant u_key_ram_0 (/
EOF

mutant partition_score_partition_73_query_gate_closed_in_reset partition <<'EOF'
score_partition.sv|s/(chunk_valid_next | ~reset_n)/(chunk_valid_next | 1'b0)/
EOF

mutant partition_key_store_45_read_done_reset partition <<'EOF'
key_store.sv|s/^      read_done <= 1'b0;$/      read_done <= reading;/
EOF

mutant partition_key_store_89_macro_2_enable partition <<'EOF'
key_store.sv|s/macro_enable\[macro\] = reading | write_direct\[macro\] | write_held\[macro\];/macro_enable[macro] = (macro == 2) ? 1'b1 : (reading | write_direct[macro] | write_held[macro]);/
EOF

mutant partition_score_unit_286_stage9_gate partition <<'EOF'
score_unit.sv|286s/(stage9_load | ~reset_n)/(~stage9_load | ~reset_n)/
EOF

mutant partition_score_unit_528_output_gate partition <<'EOF'
score_unit.sv|528s/(stage13_valid | ~reset_n)/(stage13_valid | 1'b0)/
EOF

mutant partition_key_ram_17_gate_on_3 partition <<'EOF'
module key_ram.sv|key_ram|key_ram_mutant|s/(enable | ~reset_n)/(enable | 1'b1)/
key_store.sv|s/^  key_ram u_key_ram_3 (/  key_ram_mutant u_key_ram_3 (/
EOF

# Score unit survivors that the partition's outputs show: the leading zero
# count at level 1, node 7 (search bits 31:28) and at level 0, node 11 (bits
# 23:22), and the sign of an infinite score from weight 1
mutant partition_score_unit_47_leading_zeros score <<'EOF'
score_unit.sv|46s/if (zero\[2 \* node + 1\]) begin/if (zero[2 * node + 1] || (level == 1 \&\& node == 7)) begin/
EOF

mutant partition_score_unit_51_leading_zeros score <<'EOF'
score_unit.sv|51s/zero\[node\] = zero\[2 \* node + 1\] & zero\[2 \* node\];/zero[node] = zero[2 * node + 1] \& ((level == 0 \&\& node == 11) ? ~zero[2 * node] : zero[2 * node]);/
EOF

mutant partition_score_unit_372_infinite_sign score <<'EOF'
score_unit.sv|372s/plan_infinite0 ? plan_sign0 : plan_sign1;/plan_infinite0 ? plan_sign0 : 1'b1;/
EOF

# The same three against the slice bench's vectors run, through the
# cancellation query on the ties tile and weight 1 infinite on the special tile
mutant vectors_score_unit_47_leading_zeros vectors <<'EOF'
score_unit.sv|46s/if (zero\[2 \* node + 1\]) begin/if (zero[2 * node + 1] || (level == 1 \&\& node == 7)) begin/
EOF

mutant vectors_score_unit_51_leading_zeros vectors <<'EOF'
score_unit.sv|51s/zero\[node\] = zero\[2 \* node + 1\] & zero\[2 \* node\];/zero[node] = zero[2 * node + 1] \& ((level == 0 \&\& node == 11) ? ~zero[2 * node] : zero[2 * node]);/
EOF

mutant vectors_score_unit_372_infinite_sign vectors <<'EOF'
score_unit.sv|372s/plan_infinite0 ? plan_sign0 : plan_sign1;/plan_infinite0 ? plan_sign0 : 1'b1;/
EOF

echo "$caught caught, $missed missed"
[ $missed -eq 0 ]
