#!/usr/bin/env bash
# Differential simulation of the RTL against a changed copy, as tools/differential.sh LOG COPY_DIR COPY_TOP PLUSARGS...
# Exit 0 when no output port differs, 3 when one does, 1 when the run gives no result.
set -euo pipefail

if (($# < 3)); then
    echo "usage: $0 LOG COPY_DIR COPY_TOP PLUSARGS..." >&2
    exit 1
fi
log=$1
copy=$2
top=$3
shift 3
threads=${SIM_THREADS:-4}
if ((threads > 4)); then
    threads=4
fi
seed=${SIM_SEED:-1}
root=$(cd "$(dirname "$0")/.." && pwd)
bench=$root/tests/survivors/differential_tb.sv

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

rtl=("$root"/rtl/*.v)
copies=("$copy"/*.v)
for file in "$bench" "${rtl[@]}" "${copies[@]}" "${models[@]}"; do
    if [[ ! -f $file ]]; then
        echo "DIFFERENTIAL FAIL: $file is missing"
        exit 1
    fi
done
library_args=()
for model in "${models[@]}"; do
    library_args+=(-v "$model")
done
mkdir -p "$(dirname "$log")"

# The bench reads tests/cases/ from the repository root.
status=0
(cd "$root" && poppy sim --top differential_tb --seed "$seed" --threads "$threads" --build-threads "$threads" \
    --timescale 1ns/1ps +define+FUNCTIONAL "+define+VARIANT_TOP=$top" \
    "$bench" "${rtl[@]}" "${copies[@]}" "${library_args[@]}" "$@") > "$log" 2>&1 || status=$?

result=$(grep -E '^DIFFERENTIAL (SAME|DIFFERS|FAIL)' "$log" | tail -n 1 || true)
errors=$(grep -c '^ERROR' "$log" || true)
grep '^differential:' "$log" || true
if [[ $status -ne 0 || -z $result || $result == "DIFFERENTIAL FAIL"* ]]; then
    [[ -n $result ]] || tail -n 20 "$log"
    echo "${result:-DIFFERENTIAL FAIL: no result from the simulator} (exit $status, $errors errors)"
    exit 1
fi
echo "$result ($errors assertion errors)"
if [[ $result == "DIFFERENTIAL DIFFERS"* ]]; then
    exit 3
fi
exit 0
