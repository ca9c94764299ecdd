#!/usr/bin/env bash
# Clock gates' share of open edges on the RTL under one bench run, as tools/gate_duty.sh WORK_DIR OUT RUN FROM EDGES
# The bench runs RUN with the monitor tb/gate_duty.sv beside it, which counts the edges FROM to FROM + EDGES.
set -euo pipefail

if (($# != 5)); then
    echo "usage: $0 WORK_DIR OUT RUN FROM EDGES" >&2
    exit 1
fi
work=$1
out=$2
run=$3
from=$4
edges=$5
period=${PERIOD_NS:-8.333}
root=$(cd "$(dirname "$0")/.." && pwd)

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
library_args=(-v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for words in 64 256 512; do
    library_args+=(-v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${words}x64_c2_bm_bist.v")
done
mapfile -t sources < <(python3 -c "import json; print('\n'.join(json.load(open('$root/design.json'))['files']))")

mkdir -p "$work" "$(dirname "$out")"
work=$(realpath "$work")
out=$(realpath -m "$out")
rm -f "$out"
log=$work/gate_duty.log
# Registers start at 0, so the RTL's assertions can fire before the bench asserts rst_n at its fourth edge.
# Those are left out, as in tools/eco_bench.sh, and any later one fails the run.
reset_ps=$(awk -v period="$period" 'BEGIN { printf "%d", 4 * period * 1000 }')
(cd "$root" && poppy sim --top ambleside_fec_tb --top gate_duty --seed 1 --threads 2 --build-threads 2 \
    --cache "$work/cache" --x-initial 0 --timescale 1ns/1ps -nospecify +define+FUNCTIONAL \
    tb/ambleside_fec_tb.sv tb/gate_duty.sv "${sources[@]}" "${library_args[@]}" \
    "+test=$run" "+period_ns=$period" "+duty_from=$from" "+duty_edges=$edges" "+duty_out=$out") > "$log" 2>&1 || true
late=$(awk -v limit="$reset_ps" '/^ERROR/ { pending = 1; next }
    pending && /Time:/ { if ($2 + 0 > limit) count++; pending = 0 } END { print count + 0 }' "$log")
if ! grep -q '^BENCH PASS' "$log" || ((late)) || [[ ! -s $out ]]; then
    tail -n 20 "$log"
    echo "gate duty: the run gave no BENCH PASS, $late assertion errors after reset, or no table"
    exit 1
fi
cat "$out"
