#!/usr/bin/env python3
"""Routed nets of an ECO's DEF against the base's: nets moved beyond the change and its spaced nets, two-cut vias
on clock nets."""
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


RULE = re.compile(r" \+ NONDEFAULTRULE (\S+)")


def pins(connections):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", connections))


def tapers_dropped(base_wiring, eco_wiring):
    """True if the ECO's wiring is the base's with some TAPER keywords taken out and nothing else changed"""
    base_tokens = base_wiring.split()
    eco_tokens = eco_wiring.split()
    position = 0
    for token in base_tokens:
        if position < len(eco_tokens) and eco_tokens[position] == token:
            position += 1
        elif token != "TAPER":
            return False
    return position == len(eco_tokens)


def rule(connections):
    found = RULE.search(connections)
    return found.group(1) if found else None


def two_cut_vias(wiring):
    return len(re.findall(r"\) Via\d_DC\w*", wiring))


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--respaced", help="nets that the ECO routed again under SPACING_RULE, one a line")
parser.add_argument("--spacing-rule", default="noise_spacing")
parser.add_argument("--victims", help="the spacing step's report, whose 'before' lines give each spaced net's share")
parser.add_argument("--share", type=float, help="least share of its curve at which the step spaces a net")
parser.add_argument("base")
parser.add_argument("eco")
options = parser.parse_args()

base = read_nets(options.base)
eco = read_nets(options.eco)

# The change's own nets are those it created or whose pins it changed. The spaced nets keep their pins and take
# the spacing rule. Every other net keeps the base's wiring and rule.
respaced = set()
if options.respaced:
    with open(options.respaced) as listing:
        respaced = {line.strip() for line in listing if line.strip()}
own = sorted(name for name in eco if name not in base or pins(eco[name][0]) != pins(base[name][0]))
removed = sorted(name for name in base if name not in eco)
moved = sorted(name for name in eco if name in base and name not in own and name not in respaced
               and (eco[name][1] != base[name][1] or rule(eco[name][0]) != rule(base[name][0])))
# A clock net whose wiring differs only in pieces that lost their taper keeps its path at the trunk's width
widened = sorted(name for name in moved if eco[name][2] and rule(eco[name][0]) == rule(base[name][0])
                 and tapers_dropped(base[name][1], eco[name][1]))
moved = [name for name in moved if name not in widened]
unknown = sorted(name for name in respaced if name not in eco or name not in base)
unjudged = []
if options.victims:
    judged = {}
    with open(options.victims) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 6 and fields[0] == "round" and fields[2] == "before":
                judged[fields[3]] = float(fields[5])
    unjudged = sorted(name for name in respaced if judged.get(name, -1.0) < (options.share or 0.0))
unruled = sorted(name for name in respaced if name in eco and rule(eco[name][0]) != options.spacing_rule)
stray = sorted(name for name in eco if name not in respaced and rule(eco[name][0]) == options.spacing_rule)
moved_clock = [name for name in moved if eco[name][2]]

base_vias = sum(two_cut_vias(wiring) for _, wiring, clock in base.values() if clock)
eco_vias = sum(two_cut_vias(wiring) for _, wiring, clock in eco.values() if clock)
own_vias = [(name, two_cut_vias(base[name][1]) if name in base else 0, two_cut_vias(eco[name][1]))
            for name in own if eco[name][2]]

lines = [f"net_check: {len(own)} nets of the change: {' '.join(own)}"]
for name, before, after in own_vias:
    lines.append(f"net_check: clock net {name} of the change, two-cut vias {before} -> {after}")
lines.append(f"net_check: two-cut vias on clock nets, base {base_vias}, eco {eco_vias}")
if options.respaced:
    lines.append(f"net_check: {len(respaced)} nets routed again under {options.spacing_rule}")
lines.append(f"net_check: {len(widened)} clock nets with tapers widened and no other change")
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
if unknown:
    faults.append(f"{len(unknown)} spaced nets are not nets of both layouts, such as {unknown[0]}")
if unjudged:
    faults.append(f"{len(unjudged)} spaced nets were not judged at the share or more, such as {unjudged[0]}")
if unruled:
    faults.append(f"{len(unruled)} spaced nets lack {options.spacing_rule}, such as {unruled[0]}")
if stray:
    faults.append(f"{len(stray)} nets carry {options.spacing_rule} but are not listed, such as {stray[0]}")
if eco_vias < base_vias:
    faults.append(f"the clock nets lost {base_vias - eco_vias} two-cut vias")
for fault in faults:
    lines.append(f"net_check: FAIL, {fault}")
lines.append("net_check: " + ("FAIL" if faults else "pass, only the change's nets, the spaced nets and the widened tapers changed"))
with open(options.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
