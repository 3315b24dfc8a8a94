#!/usr/bin/env bash
# Lint and unit benches, run from the root of a source tree; arguments pick the groups
set -u

build=${UNIT_BUILD:-build/unit}
threads=${UNIT_THREADS:-4}
groups=${*:-lint datapath crossing ahb_regs partition score top_control}
mkdir -p "$build"
cell_models="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
failures=0

fail() {
    echo "FAIL $1"
    failures=$((failures + 1))
}

# Lint: warnings from the kit's cell model are not ours
lint_units() {
    for unit in sync_bit score_collect batch_sorter topk_merger east_port register_sync ahb_regs; do
        local log="$build/lint_$unit.log"
        verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module "$unit" \
            "rtl/$unit.sv" rtl/sync_bit.sv rtl/clock_gate.sv \
            -v "$cell_models" >"$log" 2>&1
        if grep '^%' "$log" | grep -v 'asap7sc7p5t\|Exiting due to\|MODDUP' | grep -q .; then
            fail "lint $unit (see $log)"
        else
            echo "pass lint $unit"
        fi
    done
}

# One bench run; passes only on its BENCH PASS line and exit 0
run_bench() {
    local name=$1
    shift
    local log="$build/$name.log"
    poppy sim --threads "$threads" "$@" >"$log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && tail -n 5 "$log" | grep -q '^BENCH PASS$'; then
        echo "pass $name"
    else
        fail "$name (see $log)"
    fi
}

for group in $groups; do
    case $group in
        lint)
            lint_units
            ;;
        datapath)
            for seed in 1 2 3; do
                run_bench "datapath_$seed" -f tests/unit/datapath.f --top datapath_tb --seed "$seed" -nospecify
            done
            run_bench datapath_random -f tests/unit/datapath.f --top datapath_tb --seed 4 -nospecify \
                --two-state=random:4 --two-state-module topk_merger
            ;;
        crossing)
            for seed in 1 2 3; do
                run_bench "crossing_$seed" -f tests/unit/crossing.f --top crossing_tb --seed "$seed" -nospecify \
                    "+phase_ps=$((seed * 317))"
            done
            run_bench crossing_random -f tests/unit/crossing.f --top crossing_tb --seed 4 -nospecify \
                --two-state=random:4 --two-state-module register_sync +phase_ps=1100
            run_bench crossing_exact_period -f tests/unit/crossing.f --top crossing_tb --seed 5 -nospecify \
                +fabric_ps=2500 +phase_ps=730
            ;;
        ahb_regs)
            for seed in 1 2 3; do
                run_bench "ahb_regs_$seed" -f tests/unit/ahb_regs.f --top ahb_regs_tb --seed "$seed"
            done
            run_bench ahb_regs_random -f tests/unit/ahb_regs.f --top ahb_regs_tb --seed 4 \
                --two-state=random:4 --two-state-module ahb_regs
            ;;
        partition)
            for seed in 1 2; do
                run_bench "partition_$seed" -f tests/unit/partition.f --top partition_tb --seed "$seed" -nospecify
            done
            ;;
        score)
            run_bench score_1 -f tests/unit/score.f --top score_tb --seed 1 -nospecify
            ;;
        vectors)
            run_bench vectors -f tests/unit/vectors.f --top selenge_idx_tb --seed 1 -nospecify +test=vectors
            ;;
        top_control)
            seed=1
            for test in workload directed errors reset idle; do
                run_bench "top_control_$test" -f tests/unit/top_control.f --top top_control_tb --seed "$seed" \
                    -nospecify "+test=$test" "+seed=$seed"
                seed=$((seed + 1))
            done
            ;;
        *)
            fail "no bench group named $group"
            ;;
    esac
done

if [ $failures -ne 0 ]; then
    echo "$failures unit checks failed"
    exit 1
fi
echo "all unit checks passed"
