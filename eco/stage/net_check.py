#!/usr/bin/env python3
"""Routed nets of an ECO's DEF against the base's: nets moved beyond the change, two-cut vias on clock nets."""
import argparse
import re
import sys


def read_nets(path):
    """Net name to (connections, wiring, clock), from the NETS section"""
    nets = {}
    name = None
    inside = False
    with open(path) as source:
        for line in source:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            if line.startswith("    - "):
                name = line.split()[1]
                nets[name] = [[], [], False]
            elif name is None:
                sys.exit(f"net_check: {path}: unparsed line in NETS: {line.strip()}")
            entry = nets[name]
            routed = entry[1] or re.match(r"\s+\+ (ROUTED|FIXED|COVER|NOSHIELD)", line)
            (entry[1] if routed else entry[0]).append(line)
            if "+ USE CLOCK" in line:
                entry[2] = True
    if not inside:
        sys.exit(f"net_check: {path} has no NETS section")
    return {name: ("".join(connections), "".join(wiring), clock) for name, (connections, wiring, clock) in nets.items()}


def two_cut_vias(wiring):
    return len(re.findall(r"\) Via\d_DC\w*", wiring))


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("base")
parser.add_argument("eco")
options = parser.parse_args()

base = read_nets(options.base)
eco = read_nets(options.eco)

# The change's own nets are those it created or whose pins it changed; every other net keeps the base's wiring
own = sorted(name for name in eco if name not in base or eco[name][0] != base[name][0])
removed = sorted(name for name in base if name not in eco)
moved = sorted(name for name in eco if name in base and name not in own and eco[name][1] != base[name][1])
moved_clock = [name for name in moved if eco[name][2]]

base_vias = sum(two_cut_vias(wiring) for _, wiring, clock in base.values() if clock)
eco_vias = sum(two_cut_vias(wiring) for _, wiring, clock in eco.values() if clock)
own_vias = [(name, two_cut_vias(base[name][1]) if name in base else 0, two_cut_vias(eco[name][1]))
            for name in own if eco[name][2]]

lines = [f"net_check: {len(own)} nets of the change: {' '.join(own)}"]
for name, before, after in own_vias:
    lines.append(f"net_check: clock net {name} of the change, two-cut vias {before} -> {after}")
lines.append(f"net_check: two-cut vias on clock nets, base {base_vias}, eco {eco_vias}")
lines.append(f"net_check: {len(moved)} other nets with changed wiring, {len(moved_clock)} of them clock nets")
for name in moved[:50]:
    lines.append(f"net_check: moved {name}{' (clock)' if eco[name][2] else ''}")
if len(moved) > 50:
    lines.append(f"net_check: and {len(moved) - 50} more")

faults = []
if removed:
    faults.append(f"{len(removed)} nets of the base are missing, such as {removed[0]}")
if moved:
    faults.append(f"{len(moved)} nets beyond the change were routed again")
if eco_vias < base_vias:
    faults.append(f"the clock nets lost {base_vias - eco_vias} two-cut vias")
for fault in faults:
    lines.append(f"net_check: FAIL, {fault}")
lines.append("net_check: " + ("FAIL" if faults else "pass, only the change's nets were routed again"))
with open(options.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
