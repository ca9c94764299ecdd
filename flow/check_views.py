#!/usr/bin/env python3
"""Checks the hand-off LEF, Liberty and SDC views against the RTL top, the final DEF and the technology LEF."""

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


def rectangles(text):
    """Layer and corners, in nanometres, of every RECT in a LEF section."""
    found = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(round(float(value) * 1000) for value in words[1:5])))
        elif words[:1] in (["POLYGON"], ["VIA"]):
            sys.exit(f"views: FAIL {words[0]} in a LEF port or obstruction is not handled")
    return found


def lef_macro(path, top):
    """Size, pins (direction, use, layers, shapes) and obstructions of the macro."""
    text = open(path).read()
    macro = re.search(r"^MACRO\s+" + re.escape(top) + r"\s*$(.*?)^END\s+" + re.escape(top) + r"\s*$", text, re.S | re.M)
    if not macro:
        sys.exit(f"views: no MACRO {top} in {path}")
    body = macro.group(1)
    if not re.search(r"DATABASE\s+MICRONS\s+1000\b", text):
        sys.exit(f"views: {path} is not in 1000 units a micron")
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin)
        use = re.search(r"\bUSE\s+(\w+)", pin)
        shapes = rectangles("\n".join(re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.S | re.M)))
        pins[name] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "layers": {layer for layer, _ in shapes},
            "shapes": shapes,
        }
    obstructions = {}
    for section in re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M):
        for layer, rectangle in rectangles(section):
            obstructions.setdefault(layer, []).append(rectangle)
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, obstructions


def minimum_spacing(path):
    """Smallest spacing of each routing layer in the technology LEF, in nanometres."""
    spacing = {}
    text = open(path).read()
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
        if not re.search(r"\bTYPE\s+ROUTING\b", body):
            continue
        values = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)]
        table = re.search(r"\bSPACINGTABLE\b(.*?);", body, re.S)
        if table:
            for row in re.findall(r"\bWIDTH\s+([\d.\s]+)", table.group(1)):
                values += [float(value) for value in row.split()[1:]]
        if values:
            spacing[name] = round(min(values) * 1000)
    return spacing


def gap(first, second):
    """Distance between two rectangles, squared, and whether they overlap."""
    dx = max(0, second[0] - first[2], first[0] - second[2])
    dy = max(0, second[1] - first[3], first[1] - second[3])
    overlap = min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])
    return dx * dx + dy * dy, overlap


def open_area(outline, shapes):
    """Area of the outline, in um2, left out by the shapes, and a point in it."""
    xs = sorted({min(max(x, outline[0]), outline[2]) for shape in shapes + [outline] for x in (shape[0], shape[2])})
    ys = sorted({min(max(y, outline[1]), outline[3]) for shape in shapes + [outline] for y in (shape[1], shape[3])})
    area = 0
    first = None
    for x0, x1 in zip(xs, xs[1:]):
        column = [shape for shape in shapes if shape[0] <= x0 and x1 <= shape[2]]
        for y0, y1 in zip(ys, ys[1:]):
            if not any(shape[1] <= y0 and y1 <= shape[3] for shape in column):
                area += (x1 - x0) * (y1 - y0)
                first = first or ((x0 + x1) / 2000, (y0 + y1) / 2000)
    return area / 1e6, first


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


def liberty_view(path, top, clock):
    """Library name and nominal conditions, minimum period, pin directions, and each output's
    clock-to-output at the smallest slew and load."""
    text = open(path).read()
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")]*)\"?\s*\)", text, re.M)
    conditions = {key: float(value) for key, value in re.findall(r"\bnom_(voltage|temperature)\s*:\s*([-\d.]+)", text)}
    cells = [body for name, body in groups(text, "cell") if name == top]
    if len(cells) != 1:
        sys.exit(f"views: {path} holds {len(cells)} cells named {top}")
    directions = {}
    clock_to_output = {}
    period = None
    for name, body in groups(cells[0], "pin"):
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        directions[name] = direction.group(1) if direction else None
        for _, arc in groups(body, "timing"):
            if name == clock and re.search(r"timing_type\s*:\s*minimum_period", arc):
                period = max(float(value) for value in re.findall(r"values\s*\(\s*\"\s*([-\d.eE+]+)", arc))
            if re.search(r"related_pin\s*:\s*\"" + clock + r"\"", arc) and re.search(r"timing_type\s*:\s*rising_edge", arc):
                for table in ("cell_rise", "cell_fall"):
                    for _, values in groups(arc, table):
                        first = float(re.search(r"values\s*\(\s*\"\s*([-\d.eE+]+)", values).group(1))
                        clock_to_output[name] = max(clock_to_output.get(name, first), first)
    return {
        "library": library.group(1) if library else None,
        "conditions": conditions,
        "period": period,
        "directions": directions,
        "clock_to_output": clock_to_output,
    }


def sdc_facts(path, clock, clock_period=None):
    """Clock period, case values, and the ports with a driving cell or a load."""
    text = open(path).read().replace("\\\n", " ")
    periods = re.findall(r"^\s*create_clock\b[^\n]*-period\s+(\S+)[^\n]*\[get_ports\s+\{?" + clock + r"\}?\]", text, re.M)
    # The functional constraints take the period from a variable, which the grade sets
    periods = [clock_period if period == "$clock_period" else period for period in periods]
    if None in periods:
        raise SystemExit(f"{path} takes the clock period from a variable: give --clock-period")
    cases = dict((port, value) for value, port in
                 re.findall(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]", text, re.M))
    driven = set(re.findall(r"^\s*set_driving_cell\b[^\n]*\[get_ports\s+\{([^}]+)\}\]", text, re.M))
    loaded = set(re.findall(r"^\s*set_load\b[^\n]*\[get_ports\s+\{([^}]+)\}\]", text, re.M))
    return {"periods": [float(period) for period in periods], "cases": cases, "driven": driven, "loaded": loaded}


def die_size(path):
    with open(path) as definition:
        for line in definition:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                x0, y0, x1, y1 = (int(value) for value in re.findall(r"-?\d+", line)[:4])
                return (x1 - x0) / units, (y1 - y0) / units
    sys.exit(f"views: no DIEAREA in {path}")


# Nominal conditions of each corner's cell library
CORNERS = {"slow": {"voltage": 1.08, "temperature": 125.0}, "fast": {"voltage": 1.32, "temperature": -40.0}}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="technology LEF, for each layer's spacing")
    parser.add_argument("--liberty", nargs=3, action="append", required=True, metavar=("MODE", "CORNER", "FILE"))
    parser.add_argument("--sdc", nargs=3, action="append", required=True, metavar=("MODE", "FILE", "SOURCE"),
                        help="a mode's flat SDC and the constraints it was written from")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clock-period", help="the period in ns where the constraints set it as $clock_period")
    parser.add_argument("--footprint", action="append", default=[],
                        help="an earlier release's or another grade's LEF, whose size, pins and layers this one must have")
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--obstructed", default="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1",
                        help="layers that the abstract must obstruct")
    options = parser.parse_args()

    ports = rtl_ports(options.rtl, options.top)
    size, lef_pins, obstructions = lef_macro(options.lef, options.top)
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

    # Footprint of release 1.0 or another grade: same size, pin names, directions, layers and shapes
    footprint_notes = []
    for other in options.footprint:
        other_size, other_pins, other_obstructions = lef_macro(other, options.top)
        if other_size != size:
            faults.append(f"LEF size {size} differs from {other_size} in {other}")
        for name in sorted(set(lef_pins) ^ set(other_pins)):
            faults.append(f"pin {name} is in only one of the LEF and {other}")
        moved = [name for name in sorted(set(lef_pins) & set(other_pins))
                 if {key: lef_pins[name][key] for key in ("direction", "use", "layers")}
                 != {key: other_pins[name][key] for key in ("direction", "use", "layers")}
                 or sorted(lef_pins[name]["shapes"]) != sorted(other_pins[name]["shapes"])]
        if moved:
            faults.append(f"{len(moved)} pins differ from {other} in direction, use, layer or shape, first {moved[0]}")
        if set(obstructions) != set(other_obstructions):
            faults.append(f"LEF obstructs {sorted(obstructions)}, {other} {sorted(other_obstructions)}")
        changed = [layer for layer in sorted(obstructions) if sorted(obstructions[layer]) != sorted(other_obstructions.get(layer, []))]
        footprint_notes.append(f"views: footprint of {other}: same size, {len(lef_pins)} pins with the same "
                               f"shapes and layers; obstruction rectangles differ on {' '.join(changed) or 'no layer'}")

    # LEF obstructions: clear of every pin of their layer by its spacing, and whole elsewhere
    spacing = minimum_spacing(options.tech)
    outline = (0, 0, round(die[0] * 1000), round(die[1] * 1000))
    for layer in options.obstructed.split():
        if layer not in spacing:
            faults.append(f"technology LEF gives no spacing for {layer}")
            continue
        if layer not in obstructions:
            faults.append(f"LEF has no obstruction on {layer}")
            continue
        limit = spacing[layer]
        shapes = [(name, shape) for name, pin in lef_pins.items() for shape_layer, shape in pin["shapes"] if shape_layer == layer]
        overlaps, close = [], []
        for name, shape in shapes:
            for rectangle in obstructions[layer]:
                distance, overlap = gap(shape, rectangle)
                if overlap:
                    overlaps.append(name)
                    break
                if distance < limit * limit:
                    close.append(name)
                    break
        for found, relation in ((overlaps, "overlaps"), (close, f"comes within {limit / 1000:g} um of")):
            if found:
                faults.append(f"LEF obstruction on {layer} {relation} {len(found)} of its {len(shapes)} pin shapes "
                              f"(first {found[0]})")
        bloated = [(x0 - limit, y0 - limit, x1 + limit, y1 + limit) for _, (x0, y0, x1, y1) in shapes]
        area, point = open_area(outline, obstructions[layer] + bloated)
        if area:
            faults.append(f"LEF obstruction on {layer} leaves {area:.3f} um2 open beyond its pins' spacing "
                          f"(first at {point[0]:.3f}, {point[1]:.3f})")
    for layer in obstructions:
        if layer not in options.obstructed.split():
            faults.append(f"LEF obstructs {layer}, which the block does not use")

    # SDC of each mode against the constraints it was written from
    inputs = {port for port, direction in ports.items() if direction == "input"}
    outputs = {port for port, direction in ports.items() if direction == "output"}
    periods = {}
    for mode, path, source in options.sdc:
        written = sdc_facts(path, options.clock)
        expected = sdc_facts(source, options.clock, options.clock_period)
        if len(expected["periods"]) != 1:
            faults.append(f"{source} creates {len(expected['periods'])} clocks on {options.clock}")
            continue
        periods[mode] = expected["periods"][0]
        if written["periods"] != expected["periods"]:
            faults.append(f"{mode} SDC gives {options.clock} the periods {written['periods']}, "
                          f"its constraints {expected['periods']}")
        if not expected["cases"]:
            faults.append(f"{source} holds no case analysis")
        for port, value in expected["cases"].items():
            if written["cases"].get(port) != value:
                faults.append(f"{mode} SDC holds {port} at {written['cases'].get(port)}, its constraints at {value}")
        for port in sorted(inputs - written["driven"]):
            faults.append(f"{mode} SDC gives input {port} no driving cell")
        for port in sorted(outputs - written["loaded"]):
            faults.append(f"{mode} SDC gives output {port} no load")

    # Liberty of each mode and corner
    timing = {}
    for mode, corner, path in options.liberty:
        view = liberty_view(path, options.top, options.clock)
        timing.setdefault(mode, {})[corner] = view["clock_to_output"]
        name = f"{options.top}_{corner}" if mode == "func" else f"{options.top}_{mode}_{corner}"
        if view["library"] != name:
            faults.append(f"{path} names its library {view['library']}, not {name}")
        if corner not in CORNERS:
            faults.append(f"{path} is at an unknown corner {corner}")
        elif any(view["conditions"].get(key) != value for key, value in CORNERS[corner].items()):
            faults.append(f"{mode} {corner} Liberty is at {view['conditions']}, not {CORNERS[corner]}")
        if mode not in periods:
            faults.append(f"{mode} {corner} Liberty has no SDC of its mode")
        elif view["period"] is None or view["period"] > periods[mode]:
            faults.append(f"{mode} {corner} Liberty gives {options.clock} a minimum period of {view['period']} ns, "
                          f"against {periods[mode]} ns in its mode")
        for port, direction in ports.items():
            if port not in view["directions"]:
                faults.append(f"{mode} {corner} Liberty lacks port {port}")
            elif view["directions"][port] != direction:
                faults.append(f"{mode} {corner} Liberty gives {port} as {view['directions'][port]}, the RTL as {direction}")

    # Clock-to-output, fast against slow in each mode
    summary = []
    for mode in timing:
        if set(timing[mode]) != set(CORNERS):
            faults.append(f"{mode} mode has Liberty views at {sorted(timing[mode])}, not {sorted(CORNERS)}")
            continue
        slow, fast = timing[mode]["slow"], timing[mode]["fast"]
        for port in sorted(outputs):
            if port not in slow or port not in fast:
                faults.append(f"{mode} {port} has no clock-to-output arc in the {'slow' if port not in slow else 'fast'} Liberty")
            elif fast[port] >= slow[port]:
                faults.append(f"{mode} {port} clock-to-output is {fast[port]:.3f} ns fast against {slow[port]:.3f} ns slow")
        clocked = [port for port in outputs if port in slow and port in fast]
        if clocked:
            worst = max(clocked, key=lambda port: fast[port] / slow[port])
            summary.append(f"views: {mode} mode, {periods.get(mode)} ns clock, clock-to-output of {len(clocked)} outputs, "
                           f"slow {min(slow[p] for p in clocked):.3f} to {max(slow[p] for p in clocked):.3f} ns, "
                           f"fast {min(fast[p] for p in clocked):.3f} to {max(fast[p] for p in clocked):.3f} ns "
                           f"(closest {worst}, {fast[worst]:.3f} against {slow[worst]:.3f})")

    for fault in faults:
        print(f"views: FAIL {fault}")
    if size:
        print(f"views: {len(ports)} ports, macro {size[0]} by {size[1]} um, obstructions on "
              f"{' '.join(sorted(obstructions))} in {sum(len(shapes) for shapes in obstructions.values())} rectangles")
    for line in summary + footprint_notes:
        print(line)
    if faults:
        sys.exit(f"views: {len(faults)} faults")
    print("views: pass")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        sys.exit(f"views: FAIL {error}")
