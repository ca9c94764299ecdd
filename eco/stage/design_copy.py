#!/usr/bin/env python3
"""Design description of the ECO: the base's, with the RTL and bench taken from the patched copies."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--copy", required=True, help="folder that holds the patched rtl/ and tb/")
parser.add_argument("base", help="the grade's design description")
options = parser.parse_args()

with open(options.base) as source:
    design = json.load(source)


def copied(path):
    folder, name = os.path.split(path)
    if folder in ("rtl", "tb"):
        return os.path.join(options.copy, folder, name)
    return path


design["files"] = [copied(path) for path in design["files"]]
design["bench"]["files"] = [copied(path) for path in design["bench"]["files"]]

# New cases are committed under eco/cases, beside the released ones
if os.path.isdir("eco/cases") and "eco/cases" not in design["bench"]["data"]:
    design["bench"]["data"].append("eco/cases")

print(json.dumps(design, indent=2))
