#!/usr/bin/env python3
"""Fails unless a sign-off output folder is of the given configuration and layout and holds the named files."""

import argparse
import hashlib
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="configuration name that the run must carry")
    parser.add_argument("--def", dest="def_file", required=True,
                        help="layout that the run must have judged, as the configuration names it")
    parser.add_argument("folder", help="output folder of a sign-off run")
    parser.add_argument("files", nargs="+", help="files that the folder must hold")
    options = parser.parse_args()

    report = os.path.join(options.folder, "report.json")
    if not os.path.isfile(report):
        sys.exit(f"{options.folder} holds no sign-off report: run the sign-off of this layout first")
    missing = [name for name in options.files if not os.path.isfile(os.path.join(options.folder, name))]
    if missing:
        sys.exit(f"{options.folder} lacks {', '.join(missing)}: the sign-off run there did not get that far")

    with open(report) as source:
        run = json.load(source)
    if run.get("name") != options.name:
        sys.exit(f"the sign-off run in {options.folder} is of {run.get('name')}, not {options.name}")
    inputs = run.get("inputs", {})
    if options.def_file not in inputs:
        sys.exit(f"the sign-off run in {options.folder} did not read {options.def_file}")
    with open(options.def_file, "rb") as layout:
        digest = hashlib.sha256(layout.read()).hexdigest()
    if inputs[options.def_file] != digest:
        sys.exit(f"the sign-off run in {options.folder} judged another {options.def_file}: run it again on this layout")
    print(f"sign-off inputs: {options.folder} is of {options.def_file} (sha256 {digest[:12]})")


if __name__ == "__main__":
    main()
