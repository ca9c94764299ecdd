#!/usr/bin/env python3
"""Writes design_140.json, the 140 MHz grade's design description: design.json with the grade's clock."""
import argparse
import json
import sys

GRADE_PERIOD_NS = 7.142


def grade_design(base):
    design = json.loads(json.dumps(base))
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = GRADE_PERIOD_NS
            clock["target_ns"] = GRADE_PERIOD_NS
    return json.dumps(design, indent=2) + "\n"


parser = argparse.ArgumentParser()
parser.add_argument("--check", action="store_true", help="fail if design_140.json is not what design.json gives")
options = parser.parse_args()

with open("design.json") as source:
    text = grade_design(json.load(source))

if options.check:
    with open("design_140.json") as committed:
        if committed.read() != text:
            sys.exit("design_140.json differs from design.json with the grade's clock: run scripts/gen_grade_design.py")
    print("design_140.json is design.json with the 140 MHz clock")
else:
    with open("design_140.json", "w") as output:
        output.write(text)
