#!/usr/bin/env bash
# Tools that the CI run needs, each on PATH

missing=()
for program in signoff gatesyn laypnr eqcheck poppy openroad verilator yosys klayout python3 make git; do
    command -v "$program" > /dev/null || missing+=("$program")
done
if command -v python3 > /dev/null && ! python3 -c "import numpy" 2> /dev/null; then
    missing+=("numpy for python3")
fi
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
[[ -d $platform ]] || missing+=("the ihp-sg13g2 platform in $platform")

if ((${#missing[@]})); then
    for program in "${missing[@]}"; do
        echo "require: $program is not installed" >&2
    done
    exit 1
fi
echo "require: every tool is installed"
