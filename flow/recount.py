#!/usr/bin/env python3
"""Standard cells of final layouts by the step that placed them, with their area."""
import argparse
import re
import sys
from collections import Counter

# Name patterns of the flow's own cells, first match wins
CLASSES = [
    ("bus segment repeaters", r"^max_length"),
    ("long-run buffers", r"^long_run"),
    ("SRAM input buffers", r"^sram_input"),
    ("hold buffers", r"^hold"),
    ("noise buffers", r"^(noise_|delay_buffer)"),
    ("reset tree buffers", r"^reset_tree"),
    ("setup repeaters", r"^(rebuffer|split|gate_buffer)"),
    ("fanout and load repeaters", r"^(fanout|load_slew|max_cap|wire|buffer)"),
    ("clock tree", r"^(clkbuf|clkload|clk_root|clknet|delaybuf|cts)"),
    # Tie cells of the SRAMs' tied inputs: the flow's own beside the pins, or the repair's, named after the macro
    ("SRAM ties", r"^(tie_sram_|u_macro_\d+$)"),
    ("ties", r"^(tie_|held_)"),
    ("spare cells", r"^spare_"),
    ("port buffers", r"^(input|output)\d"),
    ("antenna diodes", r"^ANTENNA"),
]
LABELS = [label for label, _ in CLASSES] + ["logic and registers"]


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


def counted(master):
    return not (master.startswith("RM_") or "fill" in master or "decap" in master)


def classify(name):
    leaf = name.split(".")[-1]
    return next((label for label, pattern in CLASSES if re.match(pattern, leaf)), "logic and registers")


def count(path, areas):
    counts = Counter()
    area = Counter()
    for name, master in components(path):
        if master not in areas:
            fail(f"{master} of {name} is in no LEF given")
        if not counted(master):
            continue
        kind = classify(name)
        counts[kind] += 1
        area[kind] += areas[master]
    return counts, area


def by_stage(path, stages):
    """Each counted cell of the layout under the first stage whose DEF holds its name"""
    seen = {}
    for stage, def_file in stages:
        for name, master in components(def_file):
            seen.setdefault(name, stage)
    last = "after " + stages[-1][0]
    table = Counter()
    for name, master in components(path):
        if counted(master):
            table[classify(name), seen.get(name, last)] += 1
    return table, [stage for stage, _ in stages] + [last]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--before", required=True, help="final DEF of the earlier release")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="a stage's DEF of the layout counted, in flow order, for the table by stage")
    parser.add_argument("after", help="final DEF to count")
    args = parser.parse_args()
    areas = cell_areas(args.lef)
    if not areas:
        fail("no cell sizes in the LEFs given")
    before_counts, before_area = count(args.before, areas)
    after_counts, after_area = count(args.after, areas)
    print(f"{'cells by step':28} {'before':>8} {'after':>8} {'change':>8} {'area before':>12} {'area after':>12} {'change':>10}")
    for label in LABELS + ["total"]:
        if label == "total":
            b, a = sum(before_counts.values()), sum(after_counts.values())
            ba, aa = sum(before_area.values()), sum(after_area.values())
        else:
            b, a, ba, aa = before_counts[label], after_counts[label], before_area[label], after_area[label]
        print(f"{label:28} {b:8d} {a:8d} {a - b:+8d} {ba:12.0f} {aa:12.0f} {aa - ba:+10.0f}")

    if args.stage:
        stages = []
        for entry in args.stage:
            if "=" not in entry:
                fail(f"--stage {entry} is not NAME=DEF")
            stages.append(tuple(entry.split("=", 1)))
        table, columns = by_stage(args.after, stages)
        print()
        print(f"{'cells by first stage':28}" + "".join(f" {column:>15}" for column in columns))
        for label in LABELS:
            if any(table[label, column] for column in columns):
                print(f"{label:28}" + "".join(f" {table[label, column]:15d}" for column in columns))


if __name__ == "__main__":
    main()
