#!/usr/bin/env python3
"""Markers of the kit's KLayout DRC on a changed layout against those on the layout it came from: the changed
layout may have no marker that the other lacks, rule by rule and place by place."""

import argparse
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path


def fail(message):
    sys.exit(f"drc_compare: FAIL, {message}")


def read_run(folder):
    """Rules checked and the markers of each rule with their shapes, from every report database of one run."""
    folder = Path(folder)
    logs = sorted(folder.glob("drc_run_*.log"))
    if not logs:
        fail(f"{folder} holds no log of a DRC run")
    log = logs[-1].read_text(errors="replace")
    if "Total DRC Run time" not in log:
        fail(f"the DRC run in {folder} did not finish, see {logs[-1]}")
    # The deck logs its verdict on markers as errors too
    verdict = ("=====", "Violations were detected", "Violated rules are")
    errors = [line for line in log.splitlines() if "| ERROR" in line and not any(text in line for text in verdict)]
    if errors:
        fail(f"the DRC run in {folder} logged errors, such as: {errors[0].strip()}")
    databases = sorted(folder.glob("*.lyrdb"))
    if not databases:
        fail(f"{folder} holds no report database")
    rules, markers = set(), Counter()
    for database in databases:
        try:
            root = ElementTree.parse(database).getroot()
        except ElementTree.ParseError as error:
            fail(f"cannot read {database}: {error}")
        for category in root.iter("category"):
            name = category.find("name")
            if name is not None and name.text:
                rules.add(name.text.strip().strip("'"))
        items = root.find("items")
        for item in items if items is not None else []:
            rule = (item.findtext("category") or "").strip().strip("'")
            if not rule:
                fail(f"a marker without a rule in {database}")
            shape = " ".join(value.text or "" for value in item.iter("value"))
            markers[(rule, shape)] += int(item.findtext("multiplicity") or 1)
    if not rules:
        fail(f"the report databases in {folder} name no rule")
    return rules, markers, len(databases)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="run folder of the layout the change came from")
    parser.add_argument("changed", help="run folder of the changed layout")
    parser.add_argument("--report")
    args = parser.parse_args()

    reference_rules, reference, reference_files = read_run(args.reference)
    changed_rules, changed, changed_files = read_run(args.changed)

    faults = []
    for rule in sorted(reference_rules ^ changed_rules)[:10]:
        faults.append(f"rule {rule} is checked on one layout only")
    new = changed - reference
    per_rule = {}
    for side, counts in (("reference", reference), ("changed", changed), ("new", new)):
        for (rule, _), count in counts.items():
            per_rule.setdefault(rule, Counter())[side] += count
    for (rule, shape), count in sorted(new.items())[:10]:
        faults.append(f"rule {rule}: new marker at {shape}")
    for rule in sorted(rule for rule in per_rule if per_rule[rule]["new"]):
        faults.append(f"rule {rule}: {per_rule[rule]['new']} markers not on the reference")

    lines = [f"drc_compare: {len(changed_rules)} rules in {changed_files} report databases of {args.changed}, "
             f"{len(reference_rules)} in {reference_files} of {args.reference}",
             f"drc_compare: {sum(changed.values())} markers on the changed layout, "
             f"{sum(reference.values())} on the reference, {sum(new.values())} not on the reference"]
    if per_rule:
        lines.append("drc_compare: rule, markers on the reference, on the changed layout, not on the reference")
        lines += [f"drc_compare:   {rule}  {counts['reference']}  {counts['changed']}  {counts['new']}"
                  for rule, counts in sorted(per_rule.items())]
    lines += [f"drc_compare: {fault}" for fault in faults[:20]]
    lines.append(f"drc_compare: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    print("\n".join(lines))
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
