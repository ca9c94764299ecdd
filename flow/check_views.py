#!/usr/bin/env python3
"""Checks the hand-off LEF and Liberty views against the RTL top and the final DEF."""

import argparse
import re
import sys


def rtl_ports(path, top):
    """Bit names and directions of the top module's ports."""
    text = open(path).read()
    header = re.search(r"\bmodule\s+" + top + r"\b[^(]*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"views: no module {top} in {path}")
    ports = {}
    declaration = r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)"
    for direction, high, low, name in re.findall(declaration, header.group(1)):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        sys.exit(f"views: module {top} in {path} declares no ports")
    return ports


def lef_macro(path, top):
    """Size and pins (direction, use, layers) of the macro."""
    text = open(path).read()
    macro = re.search(r"^MACRO\s+" + re.escape(top) + r"\s*$(.*?)^END\s+" + re.escape(top) + r"\s*$", text, re.S | re.M)
    if not macro:
        sys.exit(f"views: no MACRO {top} in {path}")
    body = macro.group(1)
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin)
        use = re.search(r"\bUSE\s+(\w+)", pin)
        pins[name] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"\bLAYER\s+(\w+)", pin)),
        }
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


def groups(text, kind):
    """Name and body of every Liberty group of this kind, such as pin or bus."""
    found = []
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        found.append((match.group(1), text[match.end():position - 1]))
    return found


def liberty_pins(path, top):
    """Direction of every pin of the cell, and each output's clock-to-output at the smallest slew and load."""
    text = open(path).read()
    cells = [body for name, body in groups(text, "cell") if name == top]
    if len(cells) != 1:
        sys.exit(f"views: {path} holds {len(cells)} cells named {top}")
    directions = {}
    clock_to_output = {}
    for name, body in groups(cells[0], "pin"):
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        directions[name] = direction.group(1) if direction else None
        for _, arc in groups(body, "timing"):
            if re.search(r"related_pin\s*:\s*\"clk\"", arc) and re.search(r"timing_type\s*:\s*rising_edge", arc):
                for table in ("cell_rise", "cell_fall"):
                    for _, values in groups(arc, table):
                        first = float(re.search(r"values\s*\(\s*\"\s*([-\d.eE+]+)", values).group(1))
                        clock_to_output[name] = max(clock_to_output.get(name, first), first)
    return directions, clock_to_output


def die_size(path):
    with open(path) as definition:
        for line in definition:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                x0, y0, x1, y1 = (int(value) for value in re.findall(r"-?\d+", line)[:4])
                return (x1 - x0) / units, (y1 - y0) / units
    sys.exit(f"views: no DIEAREA in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--supply-layer", default="TopMetal1")
    options = parser.parse_args()

    ports = rtl_ports(options.rtl, options.top)
    size, lef_pins = lef_macro(options.lef, options.top)
    faults = []

    # Outline
    die = die_size(options.def_file)
    if size is None or any(abs(a - b) > 0.001 for a, b in zip(size, die)):
        faults.append(f"LEF size {size} differs from the die {die}")

    # LEF pins
    for port, direction in ports.items():
        if port not in lef_pins:
            faults.append(f"LEF lacks port {port}")
        elif lef_pins[port]["direction"] != direction:
            faults.append(f"LEF gives {port} as {lef_pins[port]['direction']}, the RTL as {direction}")
    for name, pin in lef_pins.items():
        if pin["use"] == "SIGNAL" and name not in ports:
            faults.append(f"LEF pin {name} is no port of the RTL")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(supply)
        if not pin or pin["use"] != use or options.supply_layer not in pin["layers"]:
            faults.append(f"LEF lacks {supply} as a {use} pin on {options.supply_layer}")

    # Liberty pins, and clock-to-output at both corners
    timing = {}
    for corner, path in (("slow", options.slow), ("fast", options.fast)):
        directions, timing[corner] = liberty_pins(path, options.top)
        for port, direction in ports.items():
            if port not in directions:
                faults.append(f"{corner} Liberty lacks port {port}")
            elif directions[port] != direction:
                faults.append(f"{corner} Liberty gives {port} as {directions[port]}, the RTL as {direction}")
    outputs = [port for port, direction in ports.items() if direction == "output"]
    for port in outputs:
        slow, fast = timing["slow"].get(port), timing["fast"].get(port)
        if slow is None or fast is None:
            faults.append(f"{port} has no clock-to-output arc in the {'slow' if slow is None else 'fast'} Liberty")
        elif fast >= slow:
            faults.append(f"{port} clock-to-output is {fast:.3f} ns fast against {slow:.3f} ns slow")

    for fault in faults:
        print(f"views: FAIL {fault}")
    clocked = [port for port in outputs if port in timing["slow"] and port in timing["fast"]]
    if clocked:
        worst = max(clocked, key=lambda port: timing["fast"][port] / timing["slow"][port])
        print(f"views: {len(ports)} ports, macro {size[0]} by {size[1]} um; clock-to-output of {len(clocked)} outputs, "
              f"slow {min(timing['slow'][p] for p in clocked):.3f} to {max(timing['slow'][p] for p in clocked):.3f} ns, "
              f"fast {min(timing['fast'][p] for p in clocked):.3f} to {max(timing['fast'][p] for p in clocked):.3f} ns "
              f"(closest {worst}, {timing['fast'][worst]:.3f} against {timing['slow'][worst]:.3f})")
    if faults:
        sys.exit(f"views: {len(faults)} faults")
    print("views: pass")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        sys.exit(f"views: FAIL {error}")
