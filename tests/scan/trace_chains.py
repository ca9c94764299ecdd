#!/usr/bin/env python3
"""Scan chains of a flat gate-level netlist, traced from scan_in to scan_out."""

import argparse
import re
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r"sg13g2_sdf")
# Cells that a chain may pass through between two flops, by their input pin. The bench expects
# chains that do not invert, so an inverter on a chain is traced but reported as a fault.
BUFFERS = {"buf": "A", "dlygate": "A", "inv": "A"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.replace(" ", "")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.alias = {}
        for match in ASSIGN.finditer(text):
            self.alias[net_name(match.group(1))] = net_name(match.group(2))
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = net_name(name)
            pins = {pin: net_name(net) for pin, net in PIN.findall(body) if net}
            self.masters[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def source(self, net):
        """Flop or port behind a net, through buffers and inverters: (kind, name, inversions)."""
        inversions = 0
        for _ in range(64):
            net = self.resolve(net)
            if net not in self.drivers:
                return ("port", net, inversions)
            instance, pin = self.drivers[net]
            master = self.masters[instance]
            if SCAN_FLOP.match(master) and pin == "Q":
                return ("flop", instance, inversions)
            kind = next((key for key in BUFFERS if master.startswith(f"sg13g2_{key}")), None)
            if kind is None:
                return ("cell", f"{instance} ({master}.{pin})", inversions)
            inversions += kind == "inv"
            net = self.pins[instance][BUFFERS[kind]]
        return ("loop", net, inversions)


def trace(netlist):
    faults = []
    # Spare flops stay out of the chains until a change takes one and stitches its scan input
    flops = []
    for name, master in netlist.masters.items():
        if not SCAN_FLOP.match(master):
            continue
        if name.startswith("spare_"):
            kind, source, _ = netlist.source(netlist.pins[name].get("SCD", ""))
            if kind != "flop" and not (kind == "port" and source.startswith("scan_in[")):
                continue
        flops.append(name)
    following = {}
    heads = {}
    for flop in flops:
        kind, name, inverted = netlist.source(netlist.pins[flop].get("SCD", ""))
        if inverted % 2:
            faults.append(f"scan input of {flop} is inverted")
        if kind == "flop":
            following.setdefault(name, []).append(flop)
        elif kind == "port" and name.startswith("scan_in["):
            heads.setdefault(name, []).append(flop)
        else:
            faults.append(f"scan input of {flop} comes from {kind} {name}")

    lengths = []
    chained = set()
    for chain in range(CHAINS):
        start = heads.get(f"scan_in[{chain}]", [])
        kind, tail, inverted = netlist.source(f"scan_out[{chain}]")
        if len(start) != 1 or kind != "flop":
            faults.append(f"chain {chain}: {len(start)} flops on scan_in, scan_out from {kind} {tail}")
            lengths.append(0)
            continue
        if inverted % 2:
            faults.append(f"chain {chain}: scan_out is inverted")
        flop = start[0]
        length = 1
        while flop != tail:
            chained.add(flop)
            next_flops = following.get(flop, [])
            if len(next_flops) != 1:
                faults.append(f"chain {chain}: {flop} feeds {len(next_flops)} scan inputs")
                break
            flop = next_flops[0]
            length += 1
        chained.add(flop)
        lengths.append(length)

    for flop in flops:
        if flop not in chained:
            faults.append(f"{flop} is on no chain")
    return flops, lengths, faults


def unreset(netlist, flops):
    """Scan flops whose reset pin is tied inactive, which hold unknown values after reset."""
    count = 0
    for flop in flops:
        kind, name, inverted = netlist.source(netlist.pins[flop].get("RESET_B", ""))
        tie = "tiehi" if inverted % 2 == 0 else "tielo"
        count += kind == "cell" and f"(sg13g2_{tie}." in name
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="write the lengths as simulator plusargs to this file")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    flops, lengths, faults = trace(netlist)
    without_reset = unreset(netlist, flops)
    for fault in faults[:20]:
        print(f"trace: {fault}")
    print(f"trace: {len(flops)} scan flops, {without_reset} without reset, chains of {', '.join(map(str, lengths))}")
    if faults or not flops:
        print(f"trace: {len(faults)} faults")
        return 1

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            for chain, length in enumerate(lengths):
                handle.write(f"+chain_length{chain}={length}\n")
            handle.write(f"+unreset_flops={without_reset}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
