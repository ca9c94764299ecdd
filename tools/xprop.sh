#!/usr/bin/env bash
# Four-state reset simulation of the RTL, as tools/xprop.sh WORK_DIR RTL_FILES...
set -euo pipefail

if (($# < 2)); then
    echo "usage: $0 WORK_DIR RTL_FILES..." >&2
    exit 2
fi
work=$1
shift
threads=${SIM_THREADS:-2}
seed=${SIM_SEED:-1}
start_seed=${XPROP_START_SEED:-1}
root=$(cd "$(dirname "$0")/.." && pwd)
bench=$root/tests/xprop/reset_xprop_tb.sv

# Kit models for the clock-gate cell and the SRAM macros
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for words in 64 256 512; do
    models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${words}x64_c2_bm_bist.v")
done

for file in "$bench" "$@" "${models[@]}"; do
    if [[ ! -f $file ]]; then
        echo "XPROP FAIL: $file is missing"
        exit 1
    fi
done
library_args=()
for model in "${models[@]}"; do
    library_args+=(-v "$model")
done
mkdir -p "$work"

# run NAME, EXTRA OPTIONS: one simulation, judged by its exit and its last result line
failed=0
run() {
    local name=$1
    shift
    local log=$work/$name.log
    local status=0
    local start
    start=$(date +%s)
    poppy sim --top reset_xprop_tb --seed "$seed" --threads "$threads" --build-threads "$threads" \
        --timescale 1ns/1ps +define+FUNCTIONAL "$@" "$bench" "${RTL[@]}" "${library_args[@]}" \
        > "$log" 2>&1 || status=$?
    grep '^xprop:' "$log" || true
    local result
    result=$(grep -E '^XPROP (PASS|FAIL)' "$log" | tail -n 1 || true)
    local seconds=$(( $(date +%s) - start ))
    if [[ $status -ne 0 || $result != "XPROP PASS"* ]]; then
        [[ -n $result ]] || tail -n 20 "$log"
        echo "${result:-XPROP FAIL: no result from the simulator} ($name, exit $status, $seconds s)"
        failed=1
    else
        echo "$result ($name, $seconds s)"
    fi
}

RTL=("$@")

# Four states from unknown, then two states from a random start
run four_state
run random_start "--two-state=random:$start_seed" --two-state-module ambleside_fec

exit $failed
