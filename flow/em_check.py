#!/usr/bin/env python3
"""Electromigration check of the supply grid and the signal nets against the kit's current limits."""

import argparse
import csv
import hashlib
import math
import re
import sys
from collections import defaultdict

# Limits
# SG13G2 Process Specification, Rev. 1.2, section 2.15 "Maximum Current Densities", 11 years at 105 C
# with under 0.01% failures (note A.v). Each is a maximum from electromigration tests, applied here to
# the average current and, as a stand-in, to the RMS current. The section gives no RMS or peak limit for any
# layer, and no document of the kit gives a rule to derate the limits to another temperature, so they stay
# at 105 C against the 125 C of the timing corner.
# Wires: narrowest width of the range, top of the narrow range, current in that range (mA), and
# current per width above it (mA/um). TopMetal1 and TopMetal2 have a density alone.
WIRE_LIMITS = {
    "Metal1": (0.16, 0.36, 0.36, 1.0),
    "Metal2": (0.20, 0.30, 0.6, 2.0),
    "Metal3": (0.20, 0.30, 0.6, 2.0),
    "Metal4": (0.20, 0.30, 0.6, 2.0),
    "Metal5": (0.20, 0.30, 0.6, 2.0),
    "TopMetal1": (None, None, None, 15.0),
    "TopMetal2": (None, None, None, 16.0),
}
# Cuts: current per cut (mA)
CUT_LIMITS = {"Cont": 0.3, "Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}
CUT_BETWEEN = {
    ("Metal1", "Metal2"): "Via1", ("Metal2", "Metal3"): "Via2", ("Metal3", "Metal4"): "Via3",
    ("Metal4", "Metal5"): "Via4", ("Metal5", "TopMetal1"): "TopVia1", ("TopMetal1", "TopMetal2"): "TopVia2",
}
METALS_OF_CUT = {cut: metals for metals, cut in CUT_BETWEEN.items()}
LIMIT_NOTES = {
    "Metal1": "0.36 mA for w = 0.16 to 0.36 um, 1 mA/um above",
    "Metal2": "0.6 mA for w = 0.2 to 0.3 um, 2 mA/um above",
    "TopMetal1": "15 mA/um",
    "TopMetal2": "16 mA/um",
}
# Lane gates at the caps: 18 iterations of 512 cycles in every codeword period of 12,288 cycles, the loads and
# estimates on top (Specification, "Rounds, caps and the syndrome stop" and "Frame schedule")
LANE_SHARE_AT_CAPS = 18 * 512 / 12288
EPSILON = 0.0006
VIA_REACH = 2.0
SHAPE_KINDS = {"pin": "SRAM pin", "cell": "cell pin"}


class CheckError(Exception):
    pass


def wire_limit(layer, width, scale):
    """Average current limit in mA of a wire of this width, or None where the document gives none."""
    if layer not in WIRE_LIMITS:
        return None
    narrowest, narrow_top, narrow_ma, per_um = WIRE_LIMITS[layer]
    if narrowest is None:
        return per_um * width * scale
    if width < narrowest - EPSILON:
        return None
    if width <= narrow_top + EPSILON:
        return narrow_ma * scale
    return per_um * width * scale


def cut_limit(cut_layer, cuts, scale):
    if cut_layer not in CUT_LIMITS or cuts < 1:
        return None
    return CUT_LIMITS[cut_layer] * cuts * scale


# Supply grid

class ShapeIndex:
    """Shapes of one net by layer, in square buckets."""

    def __init__(self, size=10.0):
        self.size = size
        self.buckets = defaultdict(list)

    def add(self, shape):
        layer = shape["layer"]
        for bx in range(int(shape["x0"] // self.size), int(shape["x1"] // self.size) + 1):
            for by in range(int(shape["y0"] // self.size), int(shape["y1"] // self.size) + 1):
                self.buckets[layer, bx, by].append(shape)

    def near(self, layer, x0, y0, x1, y1, margin):
        low_x, high_x = min(x0, x1) - margin, max(x0, x1) + margin
        low_y, high_y = min(y0, y1) - margin, max(y0, y1) + margin
        found = {}
        for bx in range(int(low_x // self.size), int(high_x // self.size) + 1):
            for by in range(int(low_y // self.size), int(high_y // self.size) + 1):
                for shape in self.buckets.get((layer, bx, by), ()):
                    if shape["x0"] <= high_x and shape["x1"] >= low_x and shape["y0"] <= high_y and shape["y1"] >= low_y:
                        found[id(shape)] = shape
        return list(found.values())

    def at(self, layer, x, y):
        for shape in self.buckets.get((layer, int(x // self.size), int(y // self.size)), ()):
            if inside(shape, x, y):
                yield shape


def inside(box, x, y):
    return box["x0"] - EPSILON <= x <= box["x1"] + EPSILON and box["y0"] - EPSILON <= y <= box["y1"] + EPSILON


def read_table(path):
    try:
        with open(path) as table:
            return list(csv.DictReader(table, delimiter="\t"))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def read_shapes(path):
    wires = ShapeIndex()
    vias = ShapeIndex()
    for row in read_table(path):
        shape = {"kind": row["kind"], "layer": row["layer"], "top": row["top_layer"], "cuts": int(row["cuts"]),
                 "x0": float(row["x0"]), "y0": float(row["y0"]), "x1": float(row["x1"]), "y1": float(row["y1"])}
        (vias if shape["kind"] == "via" else wires).add(shape)
    return wires, vias


def crossing_width(shape, x0, y0, x1, y1):
    if abs(y1 - y0) <= EPSILON and abs(x1 - x0) > EPSILON:
        return shape["y1"] - shape["y0"]
    if abs(x1 - x0) <= EPSILON and abs(y1 - y0) > EPSILON:
        return shape["x1"] - shape["x0"]
    return min(shape["x1"] - shape["x0"], shape["y1"] - shape["y0"])


def grid_run(current_path, shapes, feed_path, scale):
    """Worst element of each kind in one solve, with the current of its worst feed point."""
    wires, vias = shapes
    worst = {}
    unmapped = []

    def keep(kind, entry):
        if kind not in worst or entry["ratio"] > worst[kind]["ratio"]:
            worst[kind] = entry

    feeds = [{"x0": float(r["x0"]), "y0": float(r["y0"]), "x1": float(r["x1"]), "y1": float(r["y1"]),
              "layer": r["layer"], "amps": 0.0} for r in read_table(feed_path)]
    feed_index = ShapeIndex(size=50.0)
    for feed in feeds:
        feed_index.add(feed)

    try:
        source = open(current_path)
    except OSError as error:
        raise CheckError(f"cannot read {current_path}: {error.strerror}")
    with source:
        rows = csv.reader(source)
        header = next(rows, None)
        if header is None or len(header) != 7 or header[6] != "Current":
            raise CheckError(f"{current_path} does not start with the solver's header")
        for number, row in enumerate(rows, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, amps = row
                x0, y0, x1, y1, amps = float(x0), float(y0), float(x1), float(y1), abs(float(amps))
            except ValueError:
                raise CheckError(f"{current_path}, line {number}: unparsed row {row}")

            # Feed points: what leaves each box through its strap and its vias
            in0 = next(feed_index.at(layer0, x0, y0), None) if layer0 == "TopMetal1" else None
            in1 = next(feed_index.at(layer1, x1, y1), None) if layer1 == "TopMetal1" else None
            if (in0 is None) != (in1 is None):
                (in0 or in1)["amps"] += amps

            if layer0 == layer1:
                found = [s for s in wires.at(layer0, x0, y0) if inside(s, x1, y1)]
                if not found:
                    found = list(wires.at(layer0, x0, y0)) + list(wires.at(layer1, x1, y1))
                if not found:
                    unmapped.append(row)
                    continue
                shape = min(found, key=lambda s: (crossing_width(s, x0, y0, x1, y1), s["kind"] != "wire"))
                width = crossing_width(shape, x0, y0, x1, y1)
                limit = wire_limit(layer0, width, scale)
                kind = SHAPE_KINDS.get(shape["kind"], "rail" if layer0 == "Metal1" else "strap")
                kind = f"{layer0} {kind}"
                if limit is None:
                    raise CheckError(f"{layer0} wire of {width:.3f} um at ({x0}, {y0}): "
                                     "the document gives no limit for this width")
                keep(kind, {"amps": amps, "size": f"{width:.2f} um", "limit": limit, "ratio": amps * 1e3 / limit,
                            "at": (x0, y0)})
            else:
                bottom, top = sorted((layer0, layer1), key=lambda name: list(WIRE_LIMITS).index(name))
                found = [s for s in list(vias.at(bottom, x0, y0)) + list(vias.at(bottom, x1, y1))
                         if s["top"] == top]
                # The solver may tie a via to nodes just off its cut array
                if not found:
                    found = [s for s in vias.near(bottom, x0, y0, x1, y1, VIA_REACH) if s["top"] == top]
                if not found:
                    unmapped.append(row)
                    continue
                cuts = min(s["cuts"] for s in found)
                cut_layer = CUT_BETWEEN.get((bottom, top))
                limit = cut_limit(cut_layer, cuts, scale)
                if limit is None:
                    raise CheckError(f"via {bottom} to {top} at ({x1}, {y1}) has no limit")
                keep(cut_layer, {"amps": amps, "size": f"{cuts} cuts", "limit": limit,
                                 "ratio": amps * 1e3 / limit, "at": (x1, y1)})
    if unmapped:
        raise CheckError(f"{current_path}: {len(unmapped)} segments match no grid shape, the first {unmapped[0]}")
    if not worst:
        raise CheckError(f"{current_path} holds no segments")

    # A feed box holds the strap between the point and its nearest vias, so the whole current of the
    # point is laid on the strap next to it
    for feed in feeds:
        width = feed["x1"] - feed["x0"]
        limit = wire_limit(feed["layer"], width, scale)
        keep("feed point", {"amps": feed["amps"], "size": f"{width:.2f} um", "limit": limit,
                            "ratio": feed["amps"] * 1e3 / limit,
                            "at": ((feed["x0"] + feed["x1"]) / 2, (feed["y0"] + feed["y1"]) / 2)})
    return worst


# Signal nets

def read_technology(path):
    """Default width of each routing layer and the cut layer and cut count of each via, from the technology LEF."""
    widths = {}
    cuts = {}
    layer_types = {}
    layer = via = None
    via_layer = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "LAYER" and len(words) >= 2 and via is None:
            layer = words[1]
        elif layer and words[0] == "TYPE":
            layer_types[layer] = words[1].rstrip(";").strip()
        elif layer and words[0] == "WIDTH" and len(words) == 3 and layer_types.get(layer) == "ROUTING":
            widths[layer] = float(words[1])
        elif layer and words[:2] == ["END", layer]:
            layer = None
        elif words[0] in ("VIA", "Via") and len(words) >= 2:
            via = words[1]
            cuts[via] = [None, 0]
        elif via and words[0] == "LAYER":
            via_layer = words[1].rstrip(";")
        elif via and words[0] == "RECT" and layer_types.get(via_layer) == "CUT":
            cuts[via][0] = via_layer
            cuts[via][1] += 1
        elif via and words[:2] == ["END", via]:
            via = via_layer = None
    return widths, {name: tuple(value) for name, value in cuts.items()}


def read_routes(path, via_cuts, default_widths):
    """Narrowest wire of each layer and each via kind of every routed net, from the final DEF."""
    rules = {}
    routes = {}
    units = None
    section = None
    rule = None
    net = None
    statement = []
    try:
        source = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words[0] in ("NONDEFAULTRULES", "VIAS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NONDEFAULTRULES":
                if words[0] == "-":
                    rule = words[1]
                    rules[rule] = {}
                elif words[:2] == ["+", "LAYER"]:
                    rules[rule][words[2]] = float(words[4]) / units
            elif section == "VIAS":
                statement += words
                if words[-1] == ";":
                    text = " ".join(statement)
                    name = statement[1]
                    match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
                    if match:
                        count = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
                        via_cuts[name] = (match.group(2), count)
                    statement = []
            elif section == "NETS":
                statement += words
                if words[-1] == ";":
                    name, route = parse_net(statement, rules, via_cuts, default_widths)
                    routes[name] = route
                    statement = []
    return routes


def parse_net(words, rules, via_cuts, default_widths):
    name = words[1].replace("\\", "")
    rule = None
    if "NONDEFAULTRULE" in words:
        rule = rules.get(words[words.index("NONDEFAULTRULE") + 1])
    route = {"wires": {}, "vias": {}}
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
            layer = words[index + 1]
            index += 2
            taper = False
            points = 0
            while index < len(words) and words[index] not in ("NEW", ";", "+"):
                token = words[index]
                if token == "TAPER":
                    taper = True
                elif token in ("(", "RECT"):
                    points += token == "("
                    index = words.index(")", index) + 1
                    continue
                elif token in via_cuts:
                    route["vias"][token] = via_cuts[token]
                elif token not in ("MASK", "VIRTUAL") and not token.isdigit():
                    raise CheckError(f"net {name}: unread route token {token}")
                index += 1
            if points >= 2:
                width = default_widths.get(layer)
                if rule and not taper and layer in rule:
                    width = rule[layer]
                if width is None:
                    raise CheckError(f"net {name}: no width for a wire on {layer}")
                route["wires"][layer] = min(width, route["wires"].get(layer, width))
            continue
        index += 1
    return name, route


# Charge traced along clock nets

def read_geometry(path, names, via_cuts, default_widths):
    """Wires and vias of the named nets, in microns, from the final DEF."""
    rules = {}
    vias = {}
    geometry = {}
    units = None
    section = None
    rule = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words[0] in ("NONDEFAULTRULES", "VIAS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NONDEFAULTRULES":
                if words[0] == "-":
                    rule = words[1]
                    rules[rule] = {}
                elif words[:2] == ["+", "LAYER"]:
                    rules[rule][words[2]] = float(words[4]) / units
            elif section == "VIAS":
                statement += words
                if words[-1] == ";":
                    text = " ".join(statement)
                    match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                    if match:
                        vias[statement[1]] = (match.group(1), match.group(3))
                    statement = []
            elif section == "NETS":
                if words[0] == "-":
                    statement = []
                if statement or words[0] == "-":
                    statement += words
                if statement and words[-1] == ";":
                    name = statement[1].replace("\\", "")
                    if name in names:
                        geometry[name] = net_geometry(statement, rules, via_cuts, vias, default_widths, units)
                    statement = []
    return geometry


def net_geometry(words, rules, via_cuts, via_layers, default_widths, units):
    name = words[1].replace("\\", "")
    rule = rules.get(words[words.index("NONDEFAULTRULE") + 1]) if "NONDEFAULTRULE" in words else None
    wires = []
    vias = []
    index = 0
    while index < len(words):
        if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER") or index + 1 >= len(words):
            index += 1
            continue
        layer = words[index + 1]
        index += 2
        taper = False
        last = None
        while index < len(words) and words[index] not in ("NEW", ";", "+"):
            token = words[index]
            if token == "TAPER":
                taper = True
            elif token == "RECT":
                index = words.index(")", index) + 1
                continue
            elif token == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = last[0] if values[0] == "*" else float(values[0]) / units
                y = last[1] if values[1] == "*" else float(values[1]) / units
                if last is not None and (x, y) != last:
                    width = default_widths.get(layer)
                    if rule and not taper and layer in rule:
                        width = rule[layer]
                    wires.append((layer, last, (x, y), width))
                last = (x, y)
                index = end + 1
                continue
            elif token in via_cuts:
                cut_layer, cuts = via_cuts[token]
                bottom, top = via_layers.get(token, METALS_OF_CUT.get(cut_layer, (None, None)))
                if bottom is None:
                    raise CheckError(f"net {name}: via {token} has no layers")
                vias.append((bottom, top, last, cut_layer, cuts))
                layer = top if layer == bottom else bottom
            elif token not in ("MASK", "VIRTUAL") and not token.isdigit():
                raise CheckError(f"net {name}: unread route token {token}")
            index += 1
    return {"wires": wires, "vias": vias}


def read_pins(path):
    pins = defaultdict(lambda: defaultdict(lambda: {"role": None, "cap": 0.0, "shapes": []}))
    for row in read_table(path):
        pin = pins[row["net"]][row["pin"]]
        pin["role"] = row["role"]
        pin["cap"] = float(row["cap_f"])
        pin["shapes"].append((row["layer"], float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"])))
    return pins


def trace_net(geometry, pins, scale):
    """Each wire and via of a net with the share of the net's charge that passes it, or None if the
    wires do not form one tree from the driver to every load."""
    nodes = {}
    edges = []

    def node(key):
        if key not in nodes:
            nodes[key] = len(nodes)
        return nodes[key]

    def key_of(layer, point):
        return (layer, round(point[0], 4), round(point[1], 4))

    # Points on each layer, so that a wire is split where another path starts on it
    points = defaultdict(set)
    for layer, start, end, width in geometry["wires"]:
        points[layer].add(key_of(layer, start)[1:])
        points[layer].add(key_of(layer, end)[1:])
    for bottom, top, at, cut_layer, cuts in geometry["vias"]:
        points[bottom].add(key_of(bottom, at)[1:])
        points[top].add(key_of(top, at)[1:])
    # A wire that lies on the metal of one of the net's own pins is part of that pin, whose metal is the
    # cell's and not checked here
    pin_shapes = defaultdict(list)
    for pin in pins.values():
        for shape_layer, x0, y0, x1, y1 in pin["shapes"]:
            pin_shapes[shape_layer].append((x0 - 0.001, y0 - 0.001, x1 + 0.001, y1 + 0.001))

    def on_pin(layer, a, b):
        return any(x0 <= min(a[0], b[0]) and max(a[0], b[0]) <= x1 and y0 <= min(a[1], b[1]) and max(a[1], b[1]) <= y1
                   for x0, y0, x1, y1 in pin_shapes[layer])

    wire_length = 0.0
    for layer, start, end, width in geometry["wires"]:
        (x0, y0), (x1, y1) = key_of(layer, start)[1:], key_of(layer, end)[1:]
        inner = [p for p in points[layer] if min(x0, x1) <= p[0] <= max(x0, x1) and min(y0, y1) <= p[1] <= max(y0, y1)
                 and (x0 == x1 or y0 == y1)]
        inner.sort(key=lambda p: abs(p[0] - x0) + abs(p[1] - y0))
        for a, b in zip(inner, inner[1:]):
            length = abs(a[0] - b[0]) + abs(a[1] - b[1])
            wire_length += length
            limit = wire_limit(layer, width, scale)
            if limit is None:
                raise CheckError(f"a {layer} wire of {width:.3f} um has no limit in the document")
            if on_pin(layer, a, b):
                limit = None
            edges.append((node((layer,) + a), node((layer,) + b), length, limit, f"{layer} {width:.2f} um", a))
    for bottom, top, at, cut_layer, cuts in geometry["vias"]:
        limit = cut_limit(cut_layer, cuts, scale)
        if limit is None:
            raise CheckError(f"a {cut_layer} via has no limit in the document")
        edges.append((node(key_of(bottom, at)), node(key_of(top, at)), 0.0, limit,
                      f"{cut_layer} {cuts} cut{'s' if cuts > 1 else ''}", at))

    # Pins join the points that lie on their shapes, through the cell's own metal
    driver = None
    load_of = {}
    pin_cap = {}
    route_nodes = list(nodes.items())
    for pin_name, pin in pins.items():
        touching = set()
        for key, index in route_nodes:
            layer, x, y = key
            for shape_layer, x0, y0, x1, y1 in pin["shapes"]:
                if layer == shape_layer and x0 - 0.01 <= x <= x1 + 0.01 and y0 - 0.01 <= y <= y1 + 0.01:
                    touching.add(index)
        if not touching:
            return None
        anchor = node(("pin", pin_name))
        for index in touching:
            edges.append((anchor, index, 0.0, None, "pin", None))
        if pin["role"] == "driver":
            driver = anchor
        else:
            pin_cap[anchor] = pin["cap"]
    if driver is None:
        return None

    adjacent = defaultdict(list)
    for number, edge in enumerate(edges):
        adjacent[edge[0]].append((edge[1], number))
        adjacent[edge[1]].append((edge[0], number))
    parent_edge = {driver: None}
    depth = {driver: 0}
    order = [driver]
    for current in order:
        for neighbour, number in adjacent[current]:
            if neighbour in parent_edge:
                continue
            parent_edge[neighbour] = number
            depth[neighbour] = depth[current] + 1
            order.append(neighbour)
    if len(parent_edge) != len(nodes):
        return None

    def upstream(current):
        edge = edges[parent_edge[current]]
        return edge[0] if edge[1] == current else edge[1]

    # Capacitance beyond each node: loads by their own pins, wires by their share of the length, each
    # element's own length counted whole
    total_pins = sum(pin_cap.values())
    pins_below = defaultdict(float, pin_cap)
    length_below = defaultdict(float)
    for current in reversed(order):
        if parent_edge[current] is None:
            continue
        above = upstream(current)
        pins_below[above] += pins_below[current]
        length_below[above] += length_below[current] + edges[parent_edge[current]][2]

    def share_of(current, own):
        return (pins_below[current] / total_pins if total_pins else 1.0,
                (length_below[current] + own) / wire_length if wire_length else 1.0)

    shares = {}
    for current in order:
        number = parent_edge[current]
        if number is not None:
            shares[number] = share_of(current, edges[number][2])

    # A ring of wire, such as a wire beside the metal of a pin, shares the current in a way the tree
    # does not show, so each element of the ring takes all that lies beyond the ring's first node.
    tree_edges = set(shares)
    for number, edge in enumerate(edges):
        if number in tree_edges:
            continue
        a, b = edge[0], edge[1]
        ring = [number]
        while a != b:
            if depth[a] >= depth[b]:
                ring.append(parent_edge[a])
                a = upstream(a)
            else:
                ring.append(parent_edge[b])
                b = upstream(b)
        top = share_of(a, 0.0)
        for member in ring:
            old = shares.get(member, (0.0, 0.0))
            shares[member] = (max(old[0], top[0]), max(old[1], top[1]))
    return [(edges[number], pin_share, length_share) for number, (pin_share, length_share) in shares.items()
            if edges[number][3] is not None]


def net_currents(row):
    """Average, RMS and peak current of a net's driver-side wire, in amperes.

    Every transition moves the charge C*V through the wire next to the driver, charging on a rise and
    discharging on a fall, so the average of the current's magnitude is C*V times the transitions per
    second. For RMS and peak each transition is taken as a triangle whose base is the driver's fastest
    transition time, which overstates both, since the full swing takes longer than the measured slew.
    """
    charge = (float(row["wire_f"]) + float(row["pin_f"])) * float(row["volts"])
    density = float(row["density_per_s"])
    if density == 0.0 or charge == 0.0:
        return 0.0, 0.0, 0.0
    base = float(row["slew_ns"]) * 1e-9
    if base <= 0.0:
        raise CheckError(f"net {row['net']} switches but its driver has no transition time")
    return charge * density, charge * math.sqrt(4.0 * density / (3.0 * base)), 2.0 * charge / base


def weakest_element(route, scale):
    """The wire or via of a net with the lowest average limit, as (limit mA, description)."""
    elements = []
    for layer, width in route["wires"].items():
        limit = wire_limit(layer, width, scale)
        if limit is None:
            raise CheckError(f"a {layer} wire of {width:.3f} um has no limit in the document")
        elements.append((limit, f"{layer} {width:.2f} um"))
    for via, (cut_layer, cuts) in route["vias"].items():
        limit = cut_limit(cut_layer, cuts, scale)
        if limit is None:
            raise CheckError(f"via {via} has no limit in the document")
        elements.append((limit, f"{cut_layer} {cuts} cut{'s' if cuts > 1 else ''}"))
    return min(elements) if elements else None


def check_nets(table_path, routes, scale, geometry=None, pins=None):
    """Every routed net against its limits. A clock net with its pins given is traced: each element
    carries the charge of what lies beyond it. Any other net, or a clock net whose wires are not one
    tree from the driver, carries its whole charge through its weakest element."""
    results = []
    unrouted = 0
    origins = defaultdict(int)
    traced = whole = 0
    for row in read_table(table_path):
        origins[row["origin"]] += 1
        average, rms, peak = net_currents(row)
        route = routes.get(row["net"])
        weakest = weakest_element(route, scale) if route else None
        if weakest is None:
            if average > 0.0:
                unrouted += 1
            continue
        limit, element = weakest
        result = {"net": row["net"], "clock": row["clock"] == "1", "average": average, "rms": rms,
                  "peak": peak, "limit": limit, "element": element,
                  "ratio": average * 1e3 / limit, "rms_ratio": rms * 1e3 / limit,
                  "capacitance": float(row["wire_f"]) + float(row["pin_f"]),
                  "density": float(row["density_per_s"]), "traced": False}
        if result["clock"] and pins is not None and average > 0.0:
            shares = None
            if row["net"] in geometry and row["net"] in pins:
                shares = trace_net(geometry[row["net"]], pins[row["net"]], scale)
            if shares:
                wire_f, pin_f = float(row["wire_f"]), float(row["pin_f"])
                worst = None
                for edge, pin_share, length_share in shares:
                    share = (wire_f * length_share + pin_f * pin_share) / (wire_f + pin_f)
                    entry = (rms * share * 1e3 / edge[3], average * share * 1e3 / edge[3], edge, share)
                    if worst is None or entry[:2] > worst[:2]:
                        worst = entry
                rms_ratio, ratio, edge, share = worst
                average_worst = max(average * s * 1e3 / e[3] for e, p, l in shares
                                    for s in [(wire_f * l + pin_f * p) / (wire_f + pin_f)])
                x, y = edge[5]
                result.update(limit=edge[3], element=f"{edge[4]} at ({x:.2f}, {y:.2f})", rms_ratio=rms_ratio,
                              ratio=average_worst, share=share, traced=True)
                traced += 1
            else:
                whole += 1
        results.append(result)
    if unrouted:
        raise CheckError(f"{table_path}: {unrouted} switching nets have no route in the DEF")
    if not results:
        raise CheckError(f"{table_path} holds no routed nets")
    return results, origins, (traced, whole)


def read_gate_duty(path):
    """Each clock gate's share of open edges in the simulation at the caps, which must hold the lanes at
    least as long as the iterations alone would."""
    window = None
    duties = {}
    with open(path) as table:
        for line in table:
            line = line.rstrip("\n")
            if line.startswith("#"):
                window = line[1:].strip()
                continue
            if not line or line.startswith("instance\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 4:
                raise CheckError(f"{path}: unreadable line {line!r}")
            duties[fields[0]] = float(fields[3])
    lanes = {name: duty for name, duty in duties.items() if name.startswith("g_lane_gate")}
    if window is None or not lanes:
        raise CheckError(f"{path} gives no window or no lane gate")
    short = [f"{name} {duty:.3f}" for name, duty in lanes.items() if duty < LANE_SHARE_AT_CAPS]
    if short:
        raise CheckError(f"{path}: lane gates open less than the {LANE_SHARE_AT_CAPS:.3f} of 18 iterations, "
                         f"so the window holds a codeword short of the caps: {', '.join(short)}")
    return window, duties


# Report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--title", required=True)
    parser.add_argument("--signoff-dir", required=True, help="sign-off output folder that gave the activity")
    parser.add_argument("--grid-dir", required=True, help="folder of the grid solves")
    parser.add_argument("--corners", nargs="+", required=True, help="corners of the grid solves")
    parser.add_argument("--feeds", nargs="+", required=True, help="feeds of the grid solves")
    parser.add_argument("--nets", nargs="+", required=True, metavar="CORNER=TABLE", help="net load tables")
    parser.add_argument("--pins", nargs="+", metavar="CORNER=TABLE",
                        help="clock net pin tables, to trace each clock net's charge along its wires")
    parser.add_argument("--gate-duty", required=True,
                        help="clock gates' open share in the simulation at the caps, which set the gated clocks")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--scale", type=float, default=1.0,
                        help="factor on every limit, below 1 to see the check fail")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    lines = []
    failures = []
    rms_misses = []

    def say(text=""):
        lines.append(text)

    say(f"Electromigration of {options.title}")
    try:
        with open(options.def_file, "rb") as layout:
            digest = hashlib.sha256(layout.read()).hexdigest()
        say(f"Layout {options.def_file} (sha256 {digest[:12]}), workload activity and typical powers of the sign-off run")
        say(f"in {options.signoff_dir}, nets on the hand-off parasitics of {', '.join(n.split('=')[0] for n in options.nets)}")
    except OSError as error:
        failures.append(f"cannot read {options.def_file}: {error.strerror}")
    say("Limits: SG13G2 Process Specification Rev. 1.2, section 2.15, 11 years at 105 C, under 0.01% failures.")
    say("Each is an average (DC) limit. The document gives no RMS and no peak limit for any layer.")
    say("Temperature: no document of the kit (Process Specification, Layout Rules, technology LEF) gives a rule to")
    say("derate these limits from 105 C to the 125 C of the timing corner, so the margins below are at 105 C.")
    if options.scale != 1.0:
        say(f"Test mode: every limit scaled by {options.scale}")
    say()
    say(f"{'Layer':10} {'Average limit':46} RMS, peak")
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"):
        note = LIMIT_NOTES.get(layer, LIMIT_NOTES["Metal2"])
        say(f"{layer:10} {note:46} none given")
    for cut, limit in CUT_LIMITS.items():
        say(f"{cut:10} {f'{limit} mA per cut':46} none given")
    say("Not in the block: Cont lies inside the cells, TopVia2 and TopMetal2 are the chip's.")

    try:
        # Supply grid
        say()
        say("Supply grid: every strap and via of VDD and VSS, worst of each run (% of the limit)")
        for corner in options.corners:
            supply = read_table(f"{options.grid_dir}/supply_{corner}.tsv")[0]
            watts, volts = float(supply["watts"]), float(supply["volts"])
            say(f"  {corner}: cell power {watts * 1e3:.3f} mW at {volts:.2f} V, {watts / volts * 1e3:.2f} mA a net")
        say(f"{'Corner':6} {'Feed':5} {'Net':4} {'Strap or pin':34} {'Via':30} {'Feed point':22}")
        grid_worst = {}
        shapes_of = {name: read_shapes(f"{options.grid_dir}/shapes_{name}.tsv") for name in ("VDD", "VSS")}
        for corner in options.corners:
            for name in ("VDD", "VSS"):
                shapes = shapes_of[name]
                for feed in options.feeds:
                    stem = f"{options.grid_dir}/{{}}_{corner}_{feed}_{name}"
                    worst = grid_run(stem.format("current") + ".csv", shapes, stem.format("feed") + ".tsv",
                                     options.scale)
                    for kind, entry in worst.items():
                        entry = dict(entry, run=f"{corner} {feed} {name}")
                        if kind not in grid_worst or entry["ratio"] > grid_worst[kind]["ratio"]:
                            grid_worst[kind] = entry
                    straps = {k: v for k, v in worst.items() if not k.startswith(("Via", "TopVia", "feed"))}
                    cuts = {k: v for k, v in worst.items() if k.startswith(("Via", "TopVia"))}
                    strap_kind = max(straps, key=lambda k: straps[k]["ratio"])
                    via_kind = max(cuts, key=lambda k: cuts[k]["ratio"])
                    say(f"{corner:6} {feed:5} {name:4} {describe(strap_kind, straps[strap_kind]):34} "
                        f"{describe(via_kind, cuts[via_kind]):30} {describe('', worst['feed point']):22}")
        say()
        say(f"{'Element':18} {'Current mA':>10} {'Size':>10} {'Limit mA':>9} {'%':>6}  {'Run':18} At (um)")
        for kind in sorted(grid_worst, key=lambda k: -grid_worst[k]["ratio"]):
            entry = grid_worst[kind]
            say(f"{kind:18} {entry['amps'] * 1e3:10.4f} {entry['size']:>10} {entry['limit']:9.3f} "
                f"{entry['ratio'] * 100:6.2f}  {entry['run']:18} ({entry['at'][0]:.2f}, {entry['at'][1]:.2f})")
            if entry["ratio"] > 1.0:
                failures.append(f"grid {kind} at {entry['ratio'] * 100:.1f}% of its limit ({entry['run']})")
        say("The solver draws each cell's whole current at one node of its supply pin, which overstates the")
        say("current in the cell's own Metal1. A feed point's current is all that leaves its box on the strap.")

        # Signal nets
        widths, via_cuts = read_technology(options.tech)
        routes = read_routes(options.def_file, via_cuts, widths)
        window, duties = read_gate_duty(options.gate_duty)
        say(f"Gated clocks at the larger of the workload's activity and the share of open edges at the caps ({window}):")
        say("  " + ", ".join(f"{name.split('.u_cell')[0]} {duty:.3f}" for name, duty in sorted(duties.items())))
        pin_tables = dict(entry.split("=", 1) for entry in options.pins or [])
        geometry = None
        if pin_tables:
            clock_names = set()
            for entry in options.nets:
                clock_names.update(row["net"] for row in read_table(entry.split("=", 1)[1]) if row["clock"] == "1")
            geometry = read_geometry(options.def_file, clock_names, via_cuts, widths)
        say()
        say("Nets: the whole net's charge through its weakest wire or via (% of the average limit)")
        if pin_tables:
            say("Clock nets: each wire and via carries the charge of the loads and wire beyond it from the driver,")
            say("its own length counted whole. A clock net whose wires are no single tree from the driver is")
            say("taken whole, as the other nets are.")
        say("RMS and peak: each transition a triangle as wide as the driver's fastest transition.")
        say("RMS: with no RMS limit in the kit, each net's RMS current is held to the average limit as a stand-in.")
        stand_in = []
        rms_misses = []
        for entry in options.nets:
            corner, path = entry.split("=", 1)
            pins = None
            if pin_tables:
                if corner not in pin_tables:
                    raise CheckError(f"no clock pin table for {corner}")
                pins = read_pins(pin_tables[corner])
            results, origins, (traced, whole) = check_nets(path, routes, options.scale, geometry, pins)
            say()
            say(f"{corner}: driver activity of " + ", ".join(f"{count} nets from {origin}"
                                                          for origin, count in sorted(origins.items())))
            if pins is not None:
                say(f"{corner}: {traced} switching clock nets traced along their wires, {whole} taken whole")
            for group, members in (("clock", [r for r in results if r["clock"]]),
                                   ("signal", [r for r in results if not r["clock"]])):
                if not members:
                    raise CheckError(f"{path} has no {group} nets")
                orders = [("average", "ratio")] + ([("RMS", "rms_ratio")] if group == "clock" else [])
                for title, key in orders:
                    members.sort(key=lambda r: -r[key])
                    say()
                    say(f"{corner}, {len(members)} {group} nets, highest {title} first (currents in the element named)")
                    say(f"  {'Net':42} {'C fF':>7} {'Mtr/s':>7} {'Avg uA':>7} {'RMS uA':>7} {'Peak mA':>7} "
                        f"{'Weakest':34} {'Avg %':>6} {'RMS %':>6}")
                    for result in members[:5]:
                        say(f"  {result['net'][:42]:42} {result['capacitance'] * 1e15:7.1f} {result['density'] / 1e6:7.1f} "
                            f"{result['average'] * 1e6 * result.get('share', 1.0):7.2f} "
                            f"{result['rms_ratio'] * result['limit'] * 1e3:7.1f} "
                            f"{result['peak'] * 1e3 * result.get('share', 1.0):7.2f} "
                            f"{result['element']:34} {result['ratio'] * 100:6.2f} {result['rms_ratio'] * 100:6.1f}")
                worst_rms = max(members, key=lambda r: r["rms_ratio"])
                over = sum(1 for r in members if r["rms_ratio"] > 1.0)
                rms_misses.extend(f"{corner} {group} net {r['net']} at {r['rms_ratio'] * 100:.1f}% of the average "
                                  f"limit in RMS ({r['element']})" for r in members if r["rms_ratio"] > 1.0)
                stand_in.append(f"{corner} {group}: {over} nets over 100%, highest {worst_rms['net']} at "
                                f"{worst_rms['rms_ratio'] * worst_rms['limit']:.3f} mA, {worst_rms['rms_ratio'] * 100:.0f}% "
                                f"of {worst_rms['limit']:.2f} mA ({worst_rms['element']})")
                for result in members:
                    if result["ratio"] > 1.0:
                        failures.append(f"{corner} {group} net {result['net']} at {result['ratio'] * 100:.1f}% "
                                        f"of its limit")
        say()
        say("RMS against the average limit (stand-in):")
        for line in stand_in:
            say(f"  {line}")
    except CheckError as error:
        failures.append(f"check could not run: {error}")

    say()
    if failures:
        for failure in failures[:20]:
            say(f"EM FAIL: {failure}")
        if len(failures) > 20:
            say(f"EM FAIL: {len(failures) - 20} more")
    elif rms_misses:
        for miss in rms_misses:
            say(f"EM OPEN: {miss}")
        say(f"EM OPEN: every grid element and every net within its average limit at 105 C; {len(rms_misses)} nets "
            "over the average limit in RMS")
    else:
        say("EM PASS: every grid element and every net within its average limit at 105 C, and every net's RMS "
            "current within the average limit as the stand-in")
    text = "\n".join(lines) + "\n"
    with open(options.report, "w") as report:
        report.write(text)
    sys.stdout.write(text)
    # RMS over the stand-in leaves the check open, a miss of the average limits fails it
    if failures:
        return 1
    return 3 if rms_misses else 0


def describe(kind, entry):
    return f"{kind} {entry['ratio'] * 100:.2f}% ({entry['amps'] * 1e3:.3f} mA)".strip()


if __name__ == "__main__":
    sys.exit(main())
