#!/usr/bin/env python3
"""Change of each buffer class by cause between two layouts, from the cell lists of flow/buffer_causes.py."""
import argparse
import sys
from collections import Counter

sys.path.insert(0, sys.path[0])
from buffer_causes import CAUSES, HEADINGS, REPEATER_CLASSES  # noqa: E402


def fail(message):
    sys.exit(f"cause_change: FAIL, {message}")


def causes(path):
    table = Counter()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4 or fields[1] not in REPEATER_CLASSES or fields[3] not in CAUSES:
                fail(f"{path} line {number} is not a cell of a known class and cause")
            table[fields[1], fields[3]] += 1
    if not table:
        fail(f"{path} lists no cells")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="cell list of the earlier layout")
    parser.add_argument("after", help="cell list of the layout counted")
    args = parser.parse_args()
    before, after = causes(args.before), causes(args.after)
    columns = [cause for cause in CAUSES if any(before[kind, cause] or after[kind, cause] for kind in REPEATER_CLASSES)]
    print("Change of each class by the first bound that needs its cells (after less before)")
    print(f"{'class':26} {'before':>6} {'after':>6}" + "".join(f" {HEADINGS.get(cause, cause):>10}" for cause in columns))
    for kind in REPEATER_CLASSES + ["total"]:
        kinds = REPEATER_CLASSES if kind == "total" else [kind]
        old = sum(before[name, cause] for name in kinds for cause in columns)
        new = sum(after[name, cause] for name in kinds for cause in columns)
        changes = [sum(after[name, cause] - before[name, cause] for name in kinds) for cause in columns]
        print(f"{kind:26} {old:6d} {new:6d}" + "".join(f" {change:+10d}" for change in changes))


if __name__ == "__main__":
    main()
