#!/usr/bin/env python3
"""The base's metal fill rules cut down to the layers that the ECO routes on, at another spacing if asked."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--space", type=float, help="space to fill and to other shapes, in um, on the layers kept")
parser.add_argument("rules")
parser.add_argument("layers", nargs="+")
options = parser.parse_args()

with open(options.rules) as source:
    rules = json.load(source)
missing = [layer for layer in options.layers if layer not in rules["layers"]]
if missing:
    sys.exit(f"fill_rules: {options.rules} has no rule for {', '.join(missing)}")
rules["layers"] = {layer: rule for layer, rule in rules["layers"].items() if layer in options.layers}
if options.space is not None:
    for rule in rules["layers"].values():
        rule["non-opc"]["space_to_fill"] = options.space
        rule["non-opc"]["space_to_non_fill"] = options.space
json.dump(rules, sys.stdout, indent=1)
print()
