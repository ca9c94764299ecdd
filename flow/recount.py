#!/usr/bin/env python3
"""Standard cells of final layouts by the step that placed them, with their area."""
import argparse
import re
import sys
from collections import Counter

# Name patterns of the flow's own cells, first match wins
CLASSES = [
    ("split repeaters", r"^max_length"),
    ("long-run repeaters", r"^long_run"),
    ("SRAM input buffers", r"^sram_input"),
    ("hold buffers", r"^hold"),
    ("noise buffers", r"^noise_"),
    ("timing and noise repeaters", r"^(rebuffer|split|fanout|load_slew|wire|buffer|gate_buffer)"),
    ("clock tree", r"^(clkbuf|clkload|clk_root|clknet|delaybuf|cts)"),
    ("ties", r"^(tie_|held_)"),
    ("spare cells", r"^spare_"),
    ("port buffers", r"^(input|output)\d"),
    ("antenna diodes", r"^ANTENNA"),
]


def fail(message):
    sys.exit(f"recount: FAIL, {message}")


def cell_areas(lef_files):
    areas = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    areas[macro] = float(words[1]) * float(words[3].rstrip(";"))
    return areas


def components(path):
    cells = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return cells
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells.append(match.groups())
    fail(f"{path} has no complete COMPONENTS section")


def count(path, areas):
    counts = Counter()
    area = Counter()
    for name, master in components(path):
        if master not in areas:
            fail(f"{master} of {name} is in no LEF given")
        if master.startswith("RM_") or "fill" in master or "decap" in master:
            continue
        leaf = name.split(".")[-1]
        kind = next((label for label, pattern in CLASSES if re.match(pattern, leaf)), "logic and registers")
        counts[kind] += 1
        area[kind] += areas[master]
    return counts, area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--before", required=True, help="final DEF of the earlier release")
    parser.add_argument("after", help="final DEF to count")
    args = parser.parse_args()
    areas = cell_areas(args.lef)
    if not areas:
        fail("no cell sizes in the LEFs given")
    before_counts, before_area = count(args.before, areas)
    after_counts, after_area = count(args.after, areas)
    labels = [label for label, _ in CLASSES] + ["logic and registers"]
    print(f"{'cells by step':28} {'before':>8} {'after':>8} {'change':>8} {'area before':>12} {'area after':>12} {'change':>10}")
    for label in labels + ["total"]:
        if label == "total":
            b, a = sum(before_counts.values()), sum(after_counts.values())
            ba, aa = sum(before_area.values()), sum(after_area.values())
        else:
            b, a, ba, aa = before_counts[label], after_counts[label], before_area[label], after_area[label]
        print(f"{label:28} {b:8d} {a:8d} {a - b:+8d} {ba:12.0f} {aa:12.0f} {aa - ba:+10.0f}")


if __name__ == "__main__":
    main()
