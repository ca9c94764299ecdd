#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist, as tools/scan_shift.sh WORK_DIR NETLIST
set -euo pipefail

if (($# != 2)); then
    echo "usage: $0 WORK_DIR NETLIST" >&2
    exit 2
fi
work=$1
netlist=$2
threads=${SIM_THREADS:-2}
seed=${SIM_SEED:-1}
root=$(cd "$(dirname "$0")/.." && pwd)
bench=$root/tests/scan/scan_shift_tb.v
tracer=$root/tests/scan/trace_chains.py

# Kit models: cells by function with -nospecify, SRAMs by their functional model
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for words in 64 256 512; do
    models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${words}x64_c2_bm_bist.v")
done

for file in "$netlist" "$bench" "$tracer" "${models[@]}"; do
    if [[ ! -f $file ]]; then
        echo "SCAN FAIL: $file is missing"
        exit 1
    fi
done
library_args=()
for model in "${models[@]}"; do
    library_args+=(-v "$model")
done

mkdir -p "$work"
rm -f "$work/chains.f" "$work/trace.log" "$work/scan_shift.log"
start=$(date +%s)

# Expected chain lengths from the netlist's own connections
if ! python3 "$tracer" "$netlist" --plusargs "$work/chains.f" > "$work/trace.log" 2>&1; then
    cat "$work/trace.log"
    echo "SCAN FAIL: the chains of $netlist could not be traced"
    exit 1
fi
cat "$work/trace.log"

status=0
poppy sim --top scan_shift_tb --seed "$seed" --threads "$threads" --build-threads "$threads" \
    -nospecify +define+FUNCTIONAL -f "$work/chains.f" "$bench" "$netlist" "${library_args[@]}" \
    > "$work/scan_shift.log" 2>&1 || status=$?
grep '^scan:' "$work/scan_shift.log" || true

result=$(grep -E '^SCAN (PASS|FAIL)' "$work/scan_shift.log" | tail -n 1 || true)
seconds=$(( $(date +%s) - start ))
if [[ $status -ne 0 || $result != "SCAN PASS"* ]]; then
    [[ -n $result ]] || tail -n 20 "$work/scan_shift.log"
    echo "${result:-SCAN FAIL: no result from the simulator} (exit $status, $seconds s, $netlist)"
    exit 1
fi
echo "$result ($seconds s, $netlist)"
