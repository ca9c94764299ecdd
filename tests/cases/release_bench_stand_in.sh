#!/usr/bin/env bash
# Stand-in for the case runner, whose phase_limit cases fail in the way MODE names
work=$1
runs=$2
mkdir -p "$work"
rm -f "$work"/results.txt "$work"/run.*.log
limit="MISMATCH edge 24528: word 16 (status) has phase_limit 0, expected 1, phase_corr 2047"
for run in $runs; do
    log=$work/run.$run.log
    case " limit_ends limit_edges limit_stop limit_reset limit_back_to_back extremes " in
        *" $run "*)
            late=0
            verdict="BENCH FAIL test=$run: 1 mismatches"
            first=$limit
            lines=("$limit")
            case ${MODE:-good} in
                good) ;;
                watchdog) verdict="BENCH FAIL watchdog: test=$run still running past edge 300000 of the run"; first=""; lines=() ;;
                other) lines+=("MISMATCH edge 30000: phase_corr 12, expected 13") ;;
                late) late=1 ;;
                stopped) verdict="BENCH FAIL test=$run: 12 mismatches, stopped" ;;
                nomismatch) verdict="BENCH FAIL test=$run: 0 mismatches"; first=""; lines=() ;;
                latency) verdict="BENCH FAIL test=$run: latency varies from 12160 to 12161 cycles" ;;
                *) echo "unknown MODE $MODE"; exit 1 ;;
            esac
            printf '%s\n' "${lines[@]}" "$verdict" > "$log"
            echo "FAIL $run: $verdict, $late assertion errors after reset${first:+; first $first}" >> "$work/results.txt" ;;
        *)
            echo "BENCH PASS" > "$log"
            echo "PASS $run: BENCH PASS, 0 assertion errors after reset" >> "$work/results.txt" ;;
    esac
done
exit 3
