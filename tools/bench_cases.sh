#!/usr/bin/env bash
# Testbench runs on RTL or a netlist, one simulation each: tools/bench_cases.sh WORK_DIR RUNS BENCH SOURCES...
# RUNS is a space-separated list of +test values. Exit 0 when every run passes, 3 when some run ends in
# BENCH FAIL, 1 when a run gives no verdict. WORK_DIR/results.txt gets one line a run.
set -euo pipefail

if (($# < 4)); then
    echo "usage: $0 WORK_DIR RUNS BENCH SOURCES..." >&2
    exit 1
fi
work=$1
runs=$2
shift 2
threads=${SIM_THREADS:-2}
seed=${SIM_SEED:-1}
period=${PERIOD_NS:-8.333}
root=$(cd "$(dirname "$0")/.." && pwd)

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

sources=()
for file in "$@"; do
    sources+=("$(realpath "$file")")
done
for file in "${sources[@]}" "${models[@]}"; do
    if [[ ! -f $file ]]; then
        echo "BENCH CASES FAIL: $file is missing"
        exit 1
    fi
done
library_args=()
for model in "${models[@]}"; do
    library_args+=(-v "$model")
done

mkdir -p "$work"
work=$(realpath "$work")
rm -f "$work"/run.*.log "$work/results.txt"

# Registers start at 0, so the RTL's assertions can fire at the first edges, before the bench asserts rst_n at
# its fourth edge. Those are left out, and any later one fails the run.
reset_ps=$(awk -v period="$period" 'BEGIN { printf "%d", 4 * period * 1000 }')

failed=0
missing=0
for run in $runs; do
    log=$work/run.$run.log
    status=0
    (cd "$root" && poppy sim --top ambleside_fec_tb --seed "$seed" --threads "$threads" --build-threads "$threads" \
        --cache "$work/cache" --x-initial 0 --timescale 1ns/1ps -nospecify +define+FUNCTIONAL \
        "${sources[@]}" "${library_args[@]}" "+test=$run" "+period_ns=$period") > "$log" 2>&1 || status=$?

    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
    late=$(awk -v limit="$reset_ps" '/^ERROR/ { pending = 1; next }
        pending && /Time:/ { if ($2 + 0 > limit) count++; pending = 0 } END { print count + 0 }' "$log")
    first=$(grep -m 1 '^MISMATCH' "$log" || true)
    if [[ $verdict == "BENCH PASS" && $late -eq 0 ]]; then
        result=PASS
    elif [[ $verdict == "BENCH FAIL"* || $late -gt 0 ]]; then
        result=FAIL
        failed=1
    else
        result=ERROR
        missing=1
        tail -n 10 "$log"
    fi
    line="$result $run: ${verdict:-no verdict (exit $status)}, $late assertion errors after reset${first:+; first $first}"
    echo "$line" | tee -a "$work/results.txt"
done

if ((missing)); then
    exit 1
fi
if ((failed)); then
    exit 3
fi
exit 0
