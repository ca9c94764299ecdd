#!/usr/bin/env python3
"""Differential runs of the RTL against changed copies of it, for the mutants that survive the bench."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)

from make_variant import make_variant  # noqa: E402

CASES = ["workload", "caps", "background", "reset_slot", "reset_packet", "malformed_codeword", "malformed_packet",
         "bist", "extremes", "rounds", "full_rate_packets", "timing_loop"]
LIMIT_CASES = ["limit_ends", "limit_edges", "limit_stop", "limit_reset", "limit_back_to_back"]

# Extra resets, placed by the count of cycles with u_timing.slots_valid at 1 in the original. Every timing pass
# has 192 such cycles, four in every five, and the workload's second pass starts at count 193.
RESET_RUNS = [
    ("first word", "workload", ["+reset_on_slots=1"]),
    ("mid pass", "workload", ["+reset_on_slots=97"]),
    ("last word", "workload", ["+reset_on_slots=192"]),
    ("last word + 1", "workload", ["+reset_on_slots=192", "+reset_delay=1"]),
    ("last word + 3", "workload", ["+reset_on_slots=192", "+reset_delay=3"]),
    ("second pass", "workload", ["+reset_on_slots=290"]),
    ("one cycle", "workload", ["+reset_on_slots=97", "+reset_cycles=1"]),
    ("bist_en", "workload", ["+reset_on_slots=97", "+reset_with_bist"]),
    ("bist_en second pass", "workload", ["+reset_on_slots=290", "+reset_with_bist", "+reset_cycles=1"]),
    ("closed loop", "timing_loop", ["+reset_on_slots=500"]),
    ("closed loop bist_en", "timing_loop", ["+reset_on_slots=500", "+reset_with_bist"]),
]

# (group, variant, bit, role): a survivor must leave every port alone, a control must change one somewhere
GROUPS = [
    ("decision", "decision_inverted", 11, "survivor"),
    ("decision", "decision_read_inverted", 11, "control"),
    ("decision", "decision_inverted", 3, "control"),
    ("reset", "slots_valid_unreset", 11, "survivor"),
    ("reset", "slots_valid_held", 11, "survivor"),
    ("reset", "phase_corr_unreset", 11, "control"),
    ("limit", "phase_limit_every_cycle", 11, "survivor"),
    ("limit", "phase_limit_high_only", 11, "control"),
    ("seed", "post_read_always", 11, "survivor"),
    ("seed", "edge_read_from_phase_0", 11, "survivor"),
    ("seed", "layer_edge_kept_at_next", 11, "survivor"),
    ("seed", "lane_gate_1_open", 11, "survivor"),
    ("seed", "lane_parity_every_cycle", 11, "survivor"),
    ("seed", "llr_table_always_loaded", 11, "control"),
]


# Extra resets in the passes that read decision_word, placed by the count of cycles with pass_valid at 1. In the
# rounds case the first codeword's load pass takes counts 1 to 192 and its round-2 estimation pass 193 to 384.
DECISION_RESET_RUNS = [
    ("estimation pass", "rounds", ["+reset_on_pass=289"]),
    ("timing pass", "workload", ["+reset_on_slots=97"]),
    ("timing pass bist_en", "workload", ["+reset_on_slots=98", "+reset_with_bist"]),
]


def runs_of(group):
    if group == "decision":
        return DECISION_RESET_RUNS + [(name, name, []) for name in CASES]
    if group in ("limit", "seed"):
        return [(name, name, []) for name in CASES + LIMIT_CASES]
    return RESET_RUNS + [(name, name, []) for name in CASES]


def simulate(task):
    command, work, label, variant, bit, copy, run_name, case, plusargs = task
    log = os.path.join(work, "logs", "%s_%s.log" % (label, re.sub(r"\W+", "_", run_name)))
    arguments = shlex.split(command) + [log, copy, "ambleside_fec_%s" % variant, "+case=%s" % case] + plusargs
    completed = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True)
    output = completed.stdout + completed.stderr
    return task, completed.returncode, output, log


def summary(output):
    ports = re.findall(r"^differential: (\w+) differs in (\d+) cycles from edge (\d+), (\d+) of them", output,
                       flags=re.MULTILINE)
    at_reset = re.findall(r"^differential: functional reset asserted (?:before|just after) edge (\d+), "
                          r"slots_valid (\S) in the original and (\S) in the copy", output, flags=re.MULTILINE)
    inner = re.search(r"^differential: inner pass_dec differs in (\d+) cycles, timing clock enable in (\d+) "
                      r"\(first at edge \d+\), timing tracker state in (\d+)", output, flags=re.MULTILINE)
    return ports, at_reset, inner


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="build folder for the copies and logs")
    parser.add_argument("--simulate", default="bash tools/differential.sh",
                        help="command that runs one differential simulation")
    parser.add_argument("--group", choices=["decision", "reset", "limit", "seed"], action="append")
    parser.add_argument("--jobs", type=int, default=2, choices=[1, 2])
    args = parser.parse_args()
    groups = [entry for entry in GROUPS if not args.group or entry[0] in args.group]

    # copies of the RTL
    tasks = []
    try:
        for group, variant, bit, role in groups:
            label = variant if bit == 11 else "%s_bit%d" % (variant, bit)
            copy = os.path.join(args.work, "copies", label)
            make_variant(variant, copy, bit)
            for run_name, case, plusargs in runs_of(group):
                tasks.append((args.simulate, args.work, label, variant, bit, copy, run_name, case, plusargs))
    except (OSError, RuntimeError) as error:
        print("survivors: %s" % error)
        return 1

    # two simulations at a time, two threads each
    environment_threads = os.environ.setdefault("SIM_THREADS", "2")
    if int(environment_threads) * args.jobs > 4:
        print("survivors: SIM_THREADS times --jobs must stay at 4 or less")
        return 1
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        outcomes = list(pool.map(simulate, tasks))

    failures = []
    differing = {}
    print("%-24s %-20s %-13s %-9s %-11s %s" % ("copy", "run", "result", "at reset", "inner", "ports that differ"))
    for task, status, output, log in outcomes:
        _, _, label, variant, bit, _, run_name, case, plusargs = task
        ports, at_reset, inner = summary(output)
        if status == 0:
            result = "same"
        elif status == 3:
            result = "DIFFERS"
        else:
            result = "no result"
            failures.append("%s on %s gave no result (see %s)" % (label, run_name, log))
        extra = [entry for entry in at_reset if int(entry[0]) > 20]
        reset_text = ",".join("%s/%s" % (original, copy) for _, original, copy in extra) or "-"
        inner_text = "/".join(inner.groups()) if inner else "-"
        if plusargs:
            port_text = ", ".join("%s in %s cycles from edge %s, %s from the extra reset on" % port for port in ports)
        else:
            port_text = ", ".join("%s in %s cycles from edge %s" % port[:3] for port in ports)
        print("%-24s %-20s %-13s %-9s %-11s %s" % (label, run_name, result, reset_text, inner_text, port_text))
        if status == 3:
            after_reset = any(int(port[3]) > 0 for port in ports)
            differing.setdefault(label, []).append((run_name, after_reset))

    print()
    print("at reset: slots_valid in the original/copy when an extra reset reached the functional logic")
    print("inner: cycles in which pass_dec, the timing clock enable and the timing tracker's registers differ")
    for group, variant, bit, role in groups:
        label = variant if bit == 11 else "%s_bit%d" % (variant, bit)
        runs = differing.get(label, [])
        if role == "survivor" and runs:
            failures.append("%s changes an output in %s" % (label, ", ".join(run for run, _ in runs)))
        if role == "control" and group in ("decision", "limit", "seed") and not runs:
            failures.append("control %s changed no output, so the comparison shows nothing" % label)
        if role == "control" and group == "reset" and not any(after for _, after in runs):
            failures.append("control %s changed no output after an extra reset" % label)
    if failures:
        for failure in failures:
            print("survivors: FAIL %s" % failure)
        return 1
    print("survivors: %d runs, every survivor copy equal at the ports, every control seen to differ" % len(outcomes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
