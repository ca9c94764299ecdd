#!/usr/bin/env python3
"""Writes the design descriptions of the functional ECO, for the patched copies of the RTL and bench."""
import argparse
import json
import os

# The sign-off bench takes twelve runs at most, and the released bench has twelve, so each new case runs in
# the same simulation as the released case nearest to it, after that case's own checks.
COMPANIONS = {
    "extremes": ["limit_ends"],
    "rounds": ["limit_edges"],
    "caps": ["limit_stop"],
    "reset_slot": ["limit_reset"],
    "full_rate_packets": ["limit_back_to_back"],
}
CASES = "eco/tests/cases"


def runs(plusargs):
    """The released runs with the new cases added to their companions."""
    chained = []
    for entry in plusargs:
        words = entry.split()
        for index, word in enumerate(words):
            name = word[len("+test="):] if word.startswith("+test=") else None
            if name in COMPANIONS:
                words[index] = "+test=" + ",".join([name] + COMPANIONS[name])
        chained.append(" ".join(words))
    return chained


def eco_design(base, source, rtl):
    design = json.loads(json.dumps(base))
    if rtl == "patched":
        design["files"] = [os.path.join(source, path) for path in base["files"]]
    design["bench"]["files"] = [os.path.join(source, path) for path in base["bench"]["files"]]
    design["bench"]["data"] = [CASES]
    design["bench"]["plusargs"] = runs(base["bench"]["plusargs"])
    design["model"] = os.path.join(source, base["model"])
    return design


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--source", required=True, help="folder of the patched copies")
parser.add_argument("--rtl", choices=["patched", "base"], default="patched",
                    help="the patched RTL copies, or the released RTL with the patched bench")
parser.add_argument("--runs", action="store_true", help="print the runs' +test values and write nothing")
parser.add_argument("base", help="design description of the release (design.json or design_140.json)")
parser.add_argument("output", nargs="?", help="design description to write")
options = parser.parse_args()

with open(options.base) as handle:
    base = json.load(handle)
design = eco_design(base, options.source, options.rtl)
if options.runs:
    for entry in design["bench"]["plusargs"]:
        print(entry.split("+test=")[1].split()[0])
else:
    with open(options.output, "w") as handle:
        handle.write(json.dumps(design, indent=2) + "\n")
