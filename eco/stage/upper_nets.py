#!/usr/bin/env python3
"""Nets of a routed DEF with wire above the layers an ECO keeps to, as a Tcl list."""
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--above", nargs="+", default=["Metal4", "Metal5"], help="layers that mark a net")
parser.add_argument("def_file")
options = parser.parse_args()

marked = []
name = None
upper = False
inside = False
with open(options.def_file) as source:
    for line in source:
        if line.startswith("NETS "):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END NETS") or line.startswith("    - "):
            if name is not None and upper:
                marked.append(name)
            if line.startswith("END NETS"):
                break
            name = line.split()[1]
            upper = False
        if any(f" {layer} " in line for layer in options.above):
            upper = True

print("# Nets of the base with wire on " + " or ".join(options.above) + ", written by eco/stage/upper_nets.py")
print("set upper_nets [dict create " + " ".join("{" + net + "} 1" for net in marked) + "]")
