#!/usr/bin/env python3
"""Die and pins of a layout against release 1.0's footprint, and its rows against its own floorplan, which keeps
release 1.0's rows and adds only the pin-edge pieces."""

import argparse
import fnmatch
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
    parser.add_argument("--floorplan", help="floorplan DEF whose rows the layout must have, else the footprint's")
    parser.add_argument("--rows-out", metavar="PATTERN",
                        help="floorplan rows that this stage must not have, such as row pieces taken out until later")
    parser.add_argument("--rows-new", metavar="PATTERN", default="ROW_PIN_*",
                        help="the only rows that the floorplan may add to release 1.0's")
    args = parser.parse_args()

    expected = sections(open(args.footprint).read())
    found = sections(footprint(open(args.layout_def).read(), "-"))
    if not expected[0] or not expected[1] or not expected[2]:
        sys.exit(f"footprint: FAIL, {args.footprint} lacks the die, rows or pins")

    faults = []
    if found[0] != expected[0]:
        faults.append(f"die or units differ: {found[0]} against {expected[0]}")

    # Rows
    rows = expected[1]
    source = args.footprint
    if args.floorplan:
        rows = sections(footprint(open(args.floorplan).read(), "-"))[1]
        source = args.floorplan
    if args.rows_out:
        rows = [row for row in rows if not fnmatch.fnmatchcase(row.split()[1], args.rows_out)]
        source += f" without {args.rows_out}"
    if found[1] != rows:
        changed = sorted(set(found[1]) ^ set(rows))
        faults.append(f"rows differ from {source}: {len(found[1])} rows against {len(rows)}, "
                      f"{len(changed)} lines not in both, first {changed[0] if changed else 'none (order)'}")
    release_rows = {row.split()[1]: row for row in expected[1]}
    layout_rows = {row.split()[1]: row for row in found[1]}
    added = sorted(name for name in layout_rows if layout_rows[name] != release_rows.get(name))
    removed = sorted(name for name in release_rows if release_rows[name] != layout_rows.get(name))
    faults += [f"row {name} of release 1.0 is not kept: {layout_rows.get(name, 'missing')}" for name in removed]
    faults += [f"row {name} is new and not {args.rows_new}" for name in added
               if not fnmatch.fnmatchcase(name, args.rows_new)]

    # Pins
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
        sys.exit(f"footprint: FAIL, {len(faults)} differences in {args.layout_def}")
    for name in added:
        print(f"footprint: row {name} is not release 1.0's")
    print(f"footprint: PASS, die and {len(found[2])} pins of {args.layout_def} are release 1.0's, and its "
          f"{len(found[1])} rows are {source}'s ({len(found[1]) - len(added)} of release 1.0's, {len(added)} new)")


if __name__ == "__main__":
    main()
