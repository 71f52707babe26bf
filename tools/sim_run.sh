#!/usr/bin/env bash
# ============================================================================
# sim_run.sh
# Four-state simulation of a testbench with kit models
# ============================================================================
# Usage: tools/sim_run.sh TOP SOURCE_LIST INCLUDE_DIR [+PLUSARG ...]
# SOURCE_LIST holds one source file a line. The exit status is the
# simulator's, which is 1 on $error or a failed assertion.
set -euo pipefail

top=$1
source_list=$2
include_dir=$3
shift 3
threads=${SIM_THREADS:-2}

sources=()
while read -r line; do
    [ -n "$line" ] && sources+=("$line")
done < "$source_list"

# Timing of the cell models is off, and the SRAM models are the functional
# ones, because the timed ones read their inputs through specify delays.
# RTL and netlists carry no time unit of their own.
exec poppy sim -nospecify -DFUNCTIONAL --timescale 1ns/1ps \
    --threads "$threads" --build-threads "$threads" \
    --top "$top" -I "$include_dir" "${sources[@]}" "$@"
