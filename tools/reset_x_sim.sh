#!/usr/bin/env bash
# Four-state RTL run of the reset bench in poppy, without timing
# usage: reset_x_sim.sh SEED FILES...
set -euo pipefail

seed=$1
shift
exec poppy sim -nospecify --threads "${THREADS:-4}" --timescale 1ns/10ps --seed "$seed" \
    "$@" tests/reset_x/reset_x_tb.sv --top reset_x_tb
