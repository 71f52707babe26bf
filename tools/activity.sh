#!/usr/bin/env bash
# ============================================================================
# activity.sh
# Gate-level testbench run that dumps its activity
# ============================================================================
# Usage: tools/activity.sh VCD LOG SOURCES... +PLUSARGS...
# ACTIVITY_TOP names another bench top than dpd_adapt_tb.
set -euo pipefail

vcd=$1
log=$2
shift 2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${THREADS:-8}
top=${ACTIVITY_TOP:-dpd_adapt_tb}

# Cell and SRAM models of the kit, zero delay
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
masters=${SRAM_MASTERS:-RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
for macro in $masters RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    models+=("$kit/sg13g2_sram/verilog/$macro.v")
done

mkdir -p "$(dirname "$vcd")"
poppy sim --top "$top" --timescale 1ns/1ps -nospecify --threads "$threads" \
    -vcd "$vcd" "$@" "${models[@]}" > "$log" 2>&1
