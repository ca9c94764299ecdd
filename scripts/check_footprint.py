#!/usr/bin/env python3
"""Die, rows and pins of a layout against release 1.0's footprint."""

import argparse
import re
import sys

from gen_footprint import footprint


def sections(text):
    body = [line for line in text.splitlines() if not line.startswith("#")]
    die = [line for line in body if line.startswith(("DIEAREA", "UNITS"))]
    rows = [line for line in body if line.startswith("ROW ")]
    pins = {}
    match = re.search(r"^PINS \d+ ;\n(.*?)^END PINS$", "\n".join(body) + "\n", re.S | re.M)
    if match:
        for entry in re.split(r"\n(?=    - )", match.group(1).rstrip("\n")):
            pins[entry.split()[1]] = " ".join(entry.split())
    return die, rows, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout_def")
    parser.add_argument("--footprint", default="signoff/ambleside_fec.footprint.def")
    args = parser.parse_args()

    expected = sections(open(args.footprint).read())
    found = sections(footprint(open(args.layout_def).read(), "-"))
    if not expected[0] or not expected[1] or not expected[2]:
        sys.exit(f"footprint: FAIL, {args.footprint} lacks the die, rows or pins")

    faults = []
    if found[0] != expected[0]:
        faults.append(f"die or units differ: {found[0]} against {expected[0]}")
    if found[1] != expected[1]:
        changed = len(set(found[1]) ^ set(expected[1]))
        faults.append(f"rows differ: {len(found[1])} rows against {len(expected[1])}, {changed} lines not in both")
    for name in sorted(set(expected[2]) | set(found[2])):
        if name not in found[2]:
            faults.append(f"pin {name} is missing")
        elif name not in expected[2]:
            faults.append(f"pin {name} is new")
        elif found[2][name] != expected[2][name]:
            faults.append(f"pin {name} differs: {found[2][name]}")

    if faults:
        for fault in faults[:20]:
            print(f"footprint: {fault}")
        sys.exit(f"footprint: FAIL, {len(faults)} differences from release 1.0 in {args.layout_def}")
    print(f"footprint: PASS, die, {len(found[1])} rows and {len(found[2])} pins of {args.layout_def} "
          "are release 1.0's")


if __name__ == "__main__":
    main()
