#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL, as tools/equivalence.sh WORK_DIR NETLIST HINTS_DIR RTL_FILES...
set -euo pipefail

if (($# < 4)); then
    echo "usage: $0 WORK_DIR NETLIST HINTS_DIR RTL_FILES..." >&2
    exit 2
fi
work_arg=$1
netlist=$2
hints=$3
shift 3
design=ambleside_fec
threads=${THREADS:-8}
wall_seconds=${EQUIV_WALL_SECONDS:-900}

for file in "$netlist" "$hints/hints.lec" "$@"; do
    if [[ ! -f $file ]]; then
        echo "equivalence: $file is missing" >&2
        exit 1
    fi
done

# Libraries at the slow corner, SRAM views last
library_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
libraries=("$library_dir/sg13g2_stdcell_slow_1p08V_125C.lib")
for words in 64 256 512; do
    libraries+=("$library_dir/RM_IHPSG13_1P_${words}x64_c2_bm_bist_slow_1p08V_125C.lib")
done
library_args=()
for library in "${libraries[@]}"; do
    [[ -f $library ]] || { echo "equivalence: $library is missing" >&2; exit 1; }
    library_args+=(--lib "$library")
done

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# resolved folder with every input copied one level below.
mkdir -p "$work_arg"
work=$(realpath "$work_arg")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Reference from the RTL, without the scan outputs that only layout connects
gatesyn ref --top "$design" --ignore-assertions --remove-port scan_out "${library_args[@]}" \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" "$@" > "$work/reference.log" 2>&1 \
    || { tail -20 "$work/reference.log"; echo "equivalence: the reference could not be written" >&2; exit 1; }

# Copy of the netlist with scan_out turned into an inner wire, so the chains stay whole but are not compared
python3 - "$netlist" "$work/in/netlist.v" <<'EOF'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
text, in_list = re.subn(r",\s*scan_out\s*\)\s*;", ");", text, count=1)
if not in_list:
    text, in_list = re.subn(r"\(\s*scan_out\s*,", "(", text, count=1)
if not in_list:
    text, in_list = re.subn(r",\s*scan_out\s*,", ",", text, count=1)
text, declared = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if in_list != 1 or declared != 1:
    sys.exit(f"equivalence: scan_out not found as an 8-bit output port of {source}")
open(target, "w").write(text)
EOF

cp -r "$hints" "$work/in/hints"

# Job
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$design'"
    echo "verilog_design2_top: '$design'"
    echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock_gates: as_enables"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0, scan_mode: 0}"
    echo "hints: ['in/hints']"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "threads: $threads"
    echo "budget_wall_s: $wall_seconds"
} > "$work/job.yaml"

# Every key that the synthesis hints ask for must be in the job
while read -r key; do
    if ! grep -qxF "$key" "$work/job.yaml"; then
        echo "equivalence: the synthesis hints need '$key', which the job lacks" >&2
        exit 1
    fi
done < <(sed -n 's/^# the job needs //p' "$hints/hints.lec")

# Only exit 0 is a pass. Exit 2 means no answer within the budget, which can hide a real difference.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
verdict=$(grep -o 'Verdict: .*' run.log | tail -1 || true)
echo "equivalence: ${verdict:-no verdict, see $work/run.log}"
case $status in
    0) exit 0 ;;
    1) echo "equivalence: FAIL, the netlist differs from the RTL" >&2 ;;
    2) echo "equivalence: FAIL, no answer, and a difference may lie behind it" >&2 ;;
    *) echo "equivalence: FAIL, the check could not run (exit $status)" >&2 ;;
esac
grep -o 'diagnosis: suspect: .*' run.log | head -5 >&2 || true
echo "equivalence: log $work/run.log, report $work/report.json" >&2
exit 1
