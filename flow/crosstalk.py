"""Crosstalk of the final layout: timing under the coupling factors and the noise analysis of every coupled net,
with the glitch bound and its timing-window estimate beside it."""

import argparse
import math
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")

# The tie cells' Liberty has no delay tables. Their output transistors are at least as wide as those of
# the smallest inverter in the kit's cell netlists, so they hold with that inverter's resistance.
HOLDING_LIKE = {"sg13g2_tiehi": ("sg13g2_inv_1", "Y"), "sg13g2_tielo": ("sg13g2_inv_1", "Y")}

# Buses into the lanes, by the registers that drive them: the shift network's second stage and the edge
# memory's read data
FAMILIES = {
    "shift network to the lanes": "u_shift.fine[",
    "edge read data to the lanes": "u_edge_mem.rdata[",
}


# Kinds of miss: negative slack of a check in a mode, and glitches into clock or asynchronous pins, into data
# in the functional mode, or into the scan pins in the shift mode
KINDS = ["setup-func", "setup-shift", "hold-func", "hold-shift", "glitch-sensitive", "glitch-data", "glitch-shift"]

# Pins that count in the shift mode besides the clock and asynchronous ones. With scan_en high every register
# loads its scan input, so its functional data input and the logic that only feeds such inputs are left out.
SCAN_PINS = ("SCD", "SCE")


def fail(message):
    sys.exit("crosstalk: " + message)


def plain(name):
    return name.replace("\\", "")


def bit_free(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# Liberty
# Only what the bound needs: the header's voltage and slew thresholds, each input pin's capacitance and
# kind, and each output pin's delay tables, from which the holding resistance is taken.

TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|[A-Za-z0-9_.\-+\[\]:!&|^*\'/]+|[(){};,]|\\')


def liberty_groups(text, path):
    """Nested groups of a Liberty file as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if token != "\\"]
    position = 0

    def group(kind, name):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, name, attributes, children)
            if token == ";":
                position += 1
                continue
            key = token
            position += 1
            if tokens[position] == ":":
                attributes[key] = tokens[position + 1].strip('"')
                position += 2
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(key, arguments[0] if arguments else ""))
                else:
                    attributes.setdefault(key, arguments)
            else:
                fail(f"{path}: cannot read near '{key} {tokens[position]}'")
        fail(f"{path} ends inside a group")

    while tokens[position] != "{":
        position += 1
    position += 1
    return group("library", "")


def numbers(values):
    return [float(value) for item in values for value in item.split(",") if value.strip()]


def load_slope(table, templates):
    """Largest delay step over load at the sharpest input edge, in ns/pF, which is kohm."""
    _, template, attributes, _ = table
    variables = templates.get(template, {})
    index_1 = numbers(attributes.get("index_1", variables.get("index_1", [])))
    index_2 = numbers(attributes.get("index_2", variables.get("index_2", [])))
    values = numbers(attributes["values"])
    if variables.get("variable_1") == "total_output_net_capacitance":
        loads, row = index_1, values[:len(index_1)] if len(values) == len(index_1) else values[::len(index_2)]
    else:
        loads, row = index_2, values[:len(index_2)]
    if len(loads) < 2:
        return 0.0
    return max((row[i + 1] - row[i]) / (loads[i + 1] - loads[i]) for i in range(len(loads) - 1))


class Library:
    def __init__(self, path):
        _, _, header, children = liberty_groups(Path(path).read_text(), path)
        conditions = [child for child in children if child[0] == "operating_conditions"]
        self.voltage = float(conditions[0][2]["voltage"] if conditions else header["nom_voltage"])
        self.lower = float(header["slew_lower_threshold_pct_rise"]) / 100
        self.upper = float(header["slew_upper_threshold_pct_rise"]) / 100
        self.derate = float(header.get("slew_derate_from_library", 1))
        self.noise_groups = sorted({child[0] for child in children if child[0] in ("input_voltage", "output_voltage")})
        templates = {child[1]: child[2] for child in children if child[0] == "lu_table_template"}
        self.resistance, self.capacitance, self.sensitive = {}, {}, set()
        for cell in children:
            if cell[0] == "cell":
                self.read_cell(cell, templates)

    def read_cell(self, cell, templates):
        name = cell[1]
        asynchronous = set()
        for child in cell[3]:
            if child[0] in ("ff", "latch"):
                for key in ("clear", "preset"):
                    asynchronous.update(re.findall(r"[A-Za-z_]\w*", child[2].get(key, "")))
        for pin in cell[3]:
            if pin[0] not in ("pin", "bus"):
                continue
            members = [pin] + [child for child in pin[3] if child[0] == "pin"]
            direction = next((member[2]["direction"] for member in members if "direction" in member[2]), None)
            if direction == "input":
                values = [float(member[2][key]) for member in members
                          for key in ("capacitance", "rise_capacitance", "fall_capacitance") if key in member[2]]
                self.capacitance[(name, pin[1])] = min(values) if values else 0.0
                if pin[2].get("clock") == "true" or pin[1] in asynchronous:
                    self.sensitive.add((name, pin[1]))
            if direction != "output":
                continue
            slopes = {"cell_rise": 0.0, "cell_fall": 0.0}
            for member in members:
                for timing in member[3]:
                    if timing[0] != "timing":
                        continue
                    for table in timing[3]:
                        if table[0] in slopes:
                            slopes[table[0]] = max(slopes[table[0]], load_slope(table, templates))
            # The delay's slope over load is the driver's resistance while it switches, which is higher than
            # that of the same transistor held on under a small glitch
            if slopes["cell_rise"] and slopes["cell_fall"]:
                self.resistance[(name, pin[1])] = {"rise": slopes["cell_rise"], "fall": slopes["cell_fall"]}


# SPEF

class Parasitics:
    def __init__(self, path):
        self.total, self.ground, self.wire_resistance, self.coupling = {}, {}, {}, {}
        self.pins, self.cells, self.driver, self.loads, self.outputs = {}, {}, {}, {}, {}
        names, node_net, raw = {}, {}, []
        net = section = None
        if not Path(path).exists():
            fail(f"{path} is missing")
        with open(path) as spef:
            for line in spef:
                fields = line.split()
                if line.startswith("*NAME_MAP"):
                    section = "map"
                    continue
                if section == "map":
                    if len(fields) == 2 and fields[0].startswith("*"):
                        names[fields[0]] = fields[1]
                        continue
                    if not fields:
                        continue
                    section = None
                if not fields:
                    continue
                if fields[0] == "*D_NET":
                    net = plain(names.get(fields[1], fields[1]))
                    self.total[net] = float(fields[2])
                    self.ground[net] = self.wire_resistance[net] = 0.0
                    self.loads[net] = []
                    node_net[fields[1]] = net
                    section = "conn"
                elif fields[0] in ("*CAP", "*RES"):
                    section = fields[0]
                elif fields[0] == "*END":
                    section = None
                elif section == "conn" and fields[0] in ("*I", "*P"):
                    node_net[fields[1]] = net
                    name = self.expand(fields[1], names)
                    output = fields[2] == "O" if fields[0] == "*I" else fields[2] == "I"
                    if fields[0] == "*I":
                        instance, pin = name.rsplit(":", 1)
                        self.cells[instance] = fields[fields.index("*D") + 1] if "*D" in fields else None
                        self.pins.setdefault(instance, {})[pin] = net
                    else:
                        instance, pin = name, None
                    if output:
                        self.driver[net] = (instance, pin)
                        self.outputs.setdefault(instance, []).append(net)
                    else:
                        self.loads[net].append((instance, pin))
                elif section == "*CAP" and len(fields) == 3:
                    self.ground[net] += float(fields[2])
                elif section == "*CAP" and len(fields) == 4:
                    raw.append((net, fields[2], float(fields[3])))
                elif section == "*RES" and len(fields) == 4:
                    self.wire_resistance[net] += float(fields[3])
                elif section in ("*CAP", "*RES"):
                    fail(f"{path}: cannot read the line '{line.strip()}'")
        if not self.total:
            fail(f"{path} holds no net")
        for net, node, value in raw:
            other = node_net.get(node) or node_net.get(node.split(":")[0])
            if other is None:
                fail(f"{path}: {net} couples to {node}, which belongs to no net")
            couplings = self.coupling.setdefault(net, {})
            couplings[other] = couplings.get(other, 0.0) + value
        for net, total in self.total.items():
            coupled = sum(self.coupling.get(net, {}).values())
            if abs(self.ground[net] + coupled - total) > 1e-6 + 5e-3 * total:
                fail(f"{path}: the capacitances of {net} do not add up to its total")
            self.total[net] = self.ground[net] + coupled

    @staticmethod
    def expand(node, names):
        if not node.startswith("*"):
            return plain(node)
        base, _, pin = node.partition(":")
        name = plain(names.get(base, base))
        return f"{name}:{pin}" if pin else name

    def source(self, net):
        """First driver behind the repeaters of a net."""
        seen = set()
        while net not in seen:
            seen.add(net)
            instance, pin = self.driver.get(net, (None, None))
            if pin is None or not REPEATER.match(self.cells.get(instance) or ""):
                return instance
            inputs = [other for name, other in self.pins[instance].items() if name != pin]
            if len(inputs) != 1:
                return instance
            net = inputs[0]
        return None



# Glitch bound
# A quiet victim of capacitance C is held by its driver through R, and every aggressor ramps over its own
# full swing time t. Each adds V (Cc / C) (tau / t) (1 - exp(-t / tau)) at the end of its ramp, with
# tau = R C, and the peaks are added as if they met. A net without an edge in the timer is a constant and
# never an aggressor.

def glitch_peak(voltage, total, couplings, resistance, ramps):
    tau = resistance * total
    parts = []
    for aggressor, capacitance in couplings.items():
        ramp = ramps[aggressor]
        if ramp <= 0:
            continue
        held = (tau / ramp) * -math.expm1(-ramp / tau)
        parts.append((voltage * capacitance / total * held, aggressor, capacitance))
    parts.sort(reverse=True)
    return sum(part for part, _, _ in parts), parts


def read_nets(path):
    """Each net's driver and sharpest slews, and its constant value and clock flag in the session's mode."""
    if not path.exists():
        fail(f"{path} is missing")
    rows = path.read_text().splitlines()
    if not rows or rows[0].split("\t") != ["net", "driver", "slew_rise", "slew_fall", "constant", "clock"]:
        fail(f"{path} has no header")
    nets, states = {}, {}
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != 6 or fields[4] not in ("0", "1", "none") or fields[5] not in ("yes", "no"):
            fail(f"{path}: cannot read the line '{row}'")
        nets[plain(fields[0])] = (plain(fields[1]), float(fields[2]), float(fields[3]))
        states[plain(fields[0])] = (None if fields[4] == "none" else int(fields[4]), fields[5] == "yes")
    return nets, states


def port_driver(sdc):
    found = re.search(r"set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)", Path(sdc).read_text())
    if not found:
        fail(f"{sdc} names no driving cell for the inputs")
    return found.group(1), found.group(2)


def edges(corner, parasitics, libraries, nets, port_cell):
    """Each net's full swing times and its driver's Liberty slope, cell and pin."""
    resistance = {}
    for library in libraries:
        resistance.update({key: (value, library) for key, value in library.resistance.items()})
    missing = [net for net in parasitics.coupling if net not in nets]
    if missing:
        fail(f"{corner}: {len(missing)} coupled nets have no driver data, such as {missing[0]}")

    # Full swing time of each net's sharpest rising and falling edge
    ramps = {"rise": {}, "fall": {}}
    holding, drivers = {}, {}
    for net, (driver, slew_rise, slew_fall) in nets.items():
        if net not in parasitics.total:
            continue
        instance, pin = parasitics.driver.get(net, (None, None))
        if instance is None:
            fail(f"{corner}: {net} has no driver in the SPEF")
        if pin is None:
            cell, pin = port_cell
        else:
            cell = parasitics.cells[instance]
            if plain(f"{instance}/{pin}") != driver:
                fail(f"{corner}: {net} is driven by {driver} in the timer and {instance}/{pin} in the SPEF")
        key = HOLDING_LIKE.get(cell, (cell, bit_free(pin)))
        if key not in resistance:
            fail(f"{corner}: the Liberty gives no delay tables for {cell} pin {pin}")
        value, library = resistance[key]
        scale = library.derate / (library.upper - library.lower)
        ramps["rise"][net] = slew_rise * scale
        ramps["fall"][net] = slew_fall * scale
        holding[net] = (value, cell)
        drivers[net] = (cell, bit_free(pin))
    return ramps, holding, drivers


def glitches(corner, parasitics, libraries, nets, port_cell, margin):
    capacitance, sensitive = {}, set()
    for library in libraries:
        capacitance.update(library.capacitance)
        sensitive.update(library.sensitive)
    voltage = libraries[0].voltage
    ramps, holding, drivers = edges(corner, parasitics, libraries, nets, port_cell)

    # A net held low by its pull-down against rising aggressors, and held high against falling ones. The
    # receivers' pins add their least capacitance to the victim's.
    results = {}
    for net, couplings in parasitics.coupling.items():
        loads = [(parasitics.cells.get(instance), bit_free(pin)) for instance, pin in parasitics.loads[net]
                 if pin is not None]
        unknown = [load for load in loads if load not in capacitance]
        if unknown:
            fail(f"{corner}: the Liberty gives no capacitance for {unknown[0][0]} pin {unknown[0][1]}")
        total = parasitics.total[net] + sum(capacitance[load] for load in loads)
        wire = parasitics.wire_resistance[net] / 1000.0
        value, cell = holding[net]
        worst = None
        levels = {}
        for held, aggressors, level in (("fall", "rise", "low"), ("rise", "fall", "high")):
            peak, parts = glitch_peak(voltage, total, couplings, value[held] + wire, ramps[aggressors])
            levels[level] = {"peak": peak, "aggressors": parts, "tau": (value[held] + wire) * total,
                             "ramps": ramps[aggressors]}
            if worst is None or peak > worst["peak"]:
                worst = {"peak": peak, "aggressors": parts, "level": level, "resistance": value[held] + wire}
        worst.update(net=net, cell=cell, corner=corner, total=total, coupled=sum(couplings.values()),
                     share=sum(couplings.values()) / total, ratio=worst["peak"] / margin,
                     sensitive=any(load in sensitive for load in loads), levels=levels)
        results[net] = worst
    return results, voltage, ramps, drivers


# Timing windows
# An estimate beside the bound, which alone decides. Each aggressor switches at most once a cycle within
# [arrival_min, arrival_max + ramp] of its driver, and only those whose windows meet at one instant add their
# peaks. A window that runs past the cycle's end also meets the early windows of the next cycle.

WINDOW_HEADER = ["net", "arrival_min", "arrival_max", "required_min", "required_max"]


def read_windows(path):
    if not path.exists():
        fail(f"{path} is missing")
    rows = path.read_text().splitlines()
    if not rows or rows[0].split("\t") != WINDOW_HEADER:
        fail(f"{path} has no header")
    windows = {}
    for row in rows[1:]:
        fields = row.split("\t")
        try:
            if len(fields) != 5:
                raise ValueError
            windows[plain(fields[0])] = tuple(None if field == "none" else float(field) for field in fields[1:])
        except ValueError:
            fail(f"{path}: cannot read the line '{row}'")
    return windows


def frame(start, required_max, period):
    """Whole periods to take off a span so that it starts less than a period before the setup requirement."""
    return (math.floor((start - required_max) / period) + 1) * period


def window_verdict(start, end, required_min, required_max, period):
    """Whether a glitch over [start, end] corrupts a capture, as "setup" or "hold", or None if it settles.

    The victim must hold still from each setup requirement to the hold requirement of the same capture edge,
    which is required_min one period later. Without a hold requirement only the setup instants count. Times
    equal to the 0.1 ps of the windows file meet their requirement.
    """
    shift = frame(start, required_max, period)
    if required_min is not None and start - shift < required_min - 1e-6:
        return "hold"
    if end - shift > required_max + 1e-6:
        return "setup"
    return None


def windowed(level, windows, victim, period, margin):
    """Largest peak of the aggressors that switch at one instant, and the verdict of every overlap over the margin."""
    always, events = [], []
    for part, aggressor, _ in level["aggressors"]:
        early, late = windows[aggressor][:2]
        if early is None or late is None:
            always.append((part, -math.inf, math.inf))
            continue
        end = late + level["ramps"][aggressor]
        if end - early >= period:
            always.append((part, early, end))
            continue
        for shift in (-period, 0.0, period):
            index = len(events) // 2
            events += [(early + shift, 0, index, part, end + shift), (end + shift, 1, index, part, early + shift)]
    events.sort(key=lambda event: event[:2])

    # Sweep over the window edges, starts before ends at one instant since the windows are closed
    base = sum(part for part, _, _ in always)
    active, total = {}, base
    best = {"peak": base, "members": list(always)}
    overlaps = [(base, list(always))] if base > margin else []
    for position, (time, kind, index, part, other) in enumerate(events):
        if kind == 1:
            active.pop(index)
            total -= part
            continue
        active[index] = (part, time, other)
        total += part
        following = events[position + 1] if position + 1 < len(events) else None
        if following and following[0] == time and following[1] == 0:
            continue
        if total > best["peak"]:
            best = {"peak": total, "members": always + list(active.values())}
        if total > margin:
            overlaps.append((total, always + list(active.values())))

    # Span of each overlap over the margin, to three time constants past its last ramp, given in the cycle
    # of the victim's requirements
    _, _, required_min, required_max = windows[victim]
    settle = 3 * level["tau"]
    harmful = None
    for total, members in sorted(overlaps, key=lambda overlap: -overlap[0]):
        start = min(member[1] for member in members)
        end = max(member[2] for member in members) + settle
        if start == -math.inf:
            verdict = "aggressor window unknown"
        elif required_max is None:
            verdict = "victim without timing"
        else:
            verdict = window_verdict(start, end, required_min, required_max, period)
        if verdict:
            harmful = (verdict, start, end)
            break
    members = best["members"]
    span = (min(member[1] for member in members), max(member[2] for member in members) + settle) if members else None
    if harmful:
        span = harmful[1:]
    if span and not math.isinf(span[0]):
        shift = frame(span[0], required_max, period) if required_max is not None else 0.0
        span = (span[0] - shift, span[1] - shift)
    return {"peak": best["peak"], "overlapping": len(members), "verdict": harmful[0] if harmful else None,
            "span": span}


VERDICTS = ("clock or asynchronous pin", "victim without timing", "aggressor window unknown", "setup", "hold")
ESTIMATE_COLUMNS = ("corner", "net", "driver", "cell", "level", "bound", "peak", "margin", "aggressors", "overlapping",
                    "span_start", "span_end", "required_min", "required_max", "verdict")


def time_text(time):
    return "none" if time is None or math.isinf(time) else f"{time:.3f}"


def span_text(span):
    return "unknown" if span is None or math.isinf(span[0]) else f"{span[0]:.2f} to {span[1]:.2f}"


def required_text(required):
    return f"{time_text(required[0])}, {time_text(required[1])}"


def estimate_field(row, column):
    if column in ("span_start", "span_end"):
        return time_text(row["span"][column == "span_end"] if row["span"] else None)
    if column in ("required_min", "required_max"):
        return time_text(row["required"][column == "required_max"])
    if column in ("bound", "peak", "margin"):
        return f"{row[column]:.4f}"
    if column == "verdict":
        return row[column] or "no"
    return str(row[column])


def estimate(corner, over, windows, nets, period, margin):
    """The window estimate of every victim over the margin in the bound, one row each."""
    rows = []
    for result in over:
        outcomes = [windowed(level, windows, result["net"], period, margin) | {"level": name}
                    for name, level in result["levels"].items() if level["peak"] > margin]
        outcome = max(outcomes, key=lambda outcome: (outcome["verdict"] is not None, outcome["peak"]))
        if result["sensitive"] and outcome["peak"] > margin:
            outcome["verdict"] = "clock or asynchronous pin"
        rows.append(outcome | {"corner": corner, "net": result["net"], "driver": nets[result["net"]][0],
                               "cell": result["cell"], "bound": result["peak"], "margin": margin,
                               "aggressors": len(result["levels"][outcome["level"]]["aggressors"]),
                               "required": windows[result["net"]][2:]})
    return rows


# Noise tables
# Both come from transient simulation of the kit's cell netlists, and their comment lines say how. A pin or
# driver that a table does not hold fails the check, since no default stands for a cell nobody simulated.

IMMUNITY_HEADER = ["corner", "cell", "pin", "kind", "glitch", "width", "peak"]
HOLDING_HEADER = ["corner", "cell", "pin", "level", "excursion", "resistance"]
PIN_KINDS = ("combinational", "flop_data", "clock", "async", "passive")
SRAM = re.compile(r"^RM_IHPSG13_")

# Largest dip of a curve below both grid values around it, 3 mV on the cells simulated at the midpoints, with room
BETWEEN_GRID = 0.006


def read_table(path, header):
    if not path.exists():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    position = 0
    while position < len(lines) and lines[position].startswith("#"):
        position += 1
    if position == len(lines) or lines[position].split("\t") != header:
        fail(f"{path} has no header")
    rows = []
    for line in lines[position + 1:]:
        fields = line.split("\t")
        try:
            if len(fields) != len(header) or fields[0] not in CORNERS:
                raise ValueError
            numbers = [float(field) for field in fields[-2:]]
            if min(numbers) < 0 or not math.isfinite(numbers[0]) or math.isnan(numbers[1]):
                raise ValueError
        except ValueError:
            fail(f"{path}: cannot read the line '{line}'")
        rows.append(fields[:-2] + numbers)
    if not rows:
        fail(f"{path} holds no row")
    return rows


class Immunity:
    """Receivers' immunity curves, glitch peak against width at half peak, by corner, cell, pin and glitch."""

    def __init__(self, path):
        self.kinds, self.curves, points = {}, {}, {}
        for corner, cell, pin, kind, glitch, width, peak in read_table(path, IMMUNITY_HEADER):
            if kind not in PIN_KINDS or glitch not in ("rise", "fall") or width <= 0:
                fail(f"{path}: cannot read the row {corner} {cell} {pin} {kind} {glitch}")
            if self.kinds.setdefault((corner, cell, pin), kind) != kind:
                fail(f"{path}: {cell} pin {pin} has two kinds at the {corner} corner")
            points.setdefault((corner, cell, pin, glitch), []).append((width, peak))
        grid = None
        for key, rows in points.items():
            rows.sort()
            widths = [width for width, _ in rows]
            if grid is None:
                grid = widths
            if widths != grid:
                fail(f"{path}: {key[1]} pin {key[2]} is not on the table's width grid")
            self.curves[key] = [(math.log(width), peak) for width, peak in rows]

    def value(self, key, width):
        """The curve at a width: the lower of the two grid values around it, and the end values beyond the grid.

        A line between grid widths reads high where the curve bends between them (design review R47), while
        a curve that runs one way between two grid widths never lies below the lower of their values. A few
        curves dip a little below both between short widths, so the reading there is lowered by a margin."""
        curve = self.curves[key]
        position = math.log(width) if width > 0 else -math.inf
        if position <= curve[0][0] + 1e-9:
            return curve[0][1]
        for (_, low), (right, high) in zip(curve, curve[1:]):
            if position <= right + 1e-9:
                return high if position >= right - 1e-9 else min(low, high) - BETWEEN_GRID
        return curve[-1][1]

    def lowest(self, key, width):
        """Lowest value of the curve over every width up to this one."""
        position = math.log(width) if width > 0 else -math.inf
        return min([self.value(key, width)] + [peak for point, peak in self.curves[key] if point <= position])


class Holding:
    """Drivers' holding resistance by corner, cell, output pin and level, over the excursion from the rail."""

    def __init__(self, path):
        self.grids = {}
        for corner, cell, pin, level, excursion, resistance in read_table(path, HOLDING_HEADER):
            if level not in ("low", "high") or resistance <= 0:
                fail(f"{path}: cannot read the row {corner} {cell} {pin} {level} {excursion}")
            self.grids.setdefault((corner, cell, pin, level), []).append((excursion, resistance))

        # Each row already holds the highest resistance up to its excursion; the running maximum only keeps a
        # rounding step in the table from lowering it
        for key, rows in self.grids.items():
            rows.sort()
            if len({excursion for excursion, _ in rows}) != len(rows):
                fail(f"{path}: {key[1]} pin {key[2]} held {key[3]} repeats an excursion")
            highest = 0.0
            for index, (excursion, resistance) in enumerate(rows):
                highest = max(highest, resistance)
                rows[index] = (excursion, highest)


def holding_at(grid, excursion):
    """Resistance of the first row at or above the excursion, or None past the last row."""
    for point, resistance in grid:
        if point >= excursion - 1e-9:
            return resistance
    return None


# Noise analysis
# The victim's glitch is the sum of its aggressors' waveforms, each a ramp over the coupling into the
# victim's RC, with every ramp ending at one instant so that the parts peak together. Each part rises as
# 1 - exp(-u / tau) from the start of its own ramp and all of them decay with tau after the common end, so
# the width at half peak is tau ln 2 after the end less the time the rise crosses half the peak before it.

def wave_parts(voltage, total, resistance, aggressors):
    tau = resistance * total
    return tau, [voltage * coupling / total * (tau / ramp) for coupling, ramp in aggressors]


def wave_peak(voltage, total, resistance, aggressors):
    tau, heights = wave_parts(voltage, total, resistance, aggressors)
    return sum(height * -math.expm1(-ramp / tau) for height, (_, ramp) in zip(heights, aggressors))


def wave_width(voltage, total, resistance, aggressors, peak):
    """Width at half peak. The ramps start one after the other, longest first, and between two starts the
    rise is the sum of the started parts less one exponential, which crosses half the peak in closed form."""
    tau, heights = wave_parts(voltage, total, resistance, aggressors)
    parts = sorted(zip((ramp for _, ramp in aggressors), heights), reverse=True)
    rising = falling = 0.0
    for index, (ramp, height) in enumerate(parts):
        following = parts[index + 1][0] if index + 1 < len(parts) else 0.0
        rising += height
        falling += height
        # Level rising - falling exp(-u / tau) at u after this ramp's start, up to the next start
        if rising > peak / 2 and rising - falling * math.exp(-(ramp - following) / tau) >= peak / 2 - 1e-12:
            crossing = -ramp + tau * math.log(falling / (rising - peak / 2))
            return tau * math.log(2) - min(crossing, 0.0)
        falling *= math.exp(-(ramp - following) / tau)
    return tau * math.log(2)


def settle(victim, level, aggressors):
    """Glitch of the aggressors with the holding resistance taken over the excursion that its peak spans.

    The resistance grows with the excursion and the peak with the resistance, so the loop climbs the table
    until the resistance covers its own peak, or runs past the table's last row. The Liberty's switching slope
    stands where it is the larger."""
    grid = victim["grids"][level]
    excursion = 0.0
    while True:
        table = holding_at(grid, excursion)
        beyond = table is None
        if beyond:
            table = grid[-1][1]
        resistance = max(table, victim["liberty"][level]) + victim["wire"]

        # An infinite resistance is a driver that lets go, which no excursion bounds
        if math.isinf(resistance):
            return {"peak": victim["voltage"] if aggressors else 0.0, "resistance": resistance, "table": table,
                    "beyond": bool(aggressors), "liberty": False, "tau": math.inf, "width": math.inf}
        peak = wave_peak(victim["voltage"], victim["total"], resistance, aggressors) if aggressors else 0.0
        if beyond or holding_at(grid, peak) == table:
            break
        excursion = peak
    return {"peak": peak, "resistance": resistance, "table": table, "beyond": beyond,
            "liberty": victim["liberty"][level] > table, "tau": resistance * victim["total"]}


def overlap_sets(aggressors, windows, ramps, period):
    """Every distinct set of aggressors whose switching windows hold one instant in common, as members
    (aggressor, start, end). A window as long as the period, or unknown, holds every instant."""
    always, events = [], []
    for name in aggressors:
        early, late = windows[name][:2]
        if early is None or late is None:
            always.append((name, -math.inf, math.inf))
            continue
        end = late + ramps[name]
        if end - early >= period:
            always.append((name, early, end))
            continue
        for shift in (-period, 0.0, period):
            events += [(early + shift, 0, name, shift, end + shift), (end + shift, 1, name, shift, early + shift)]
    events.sort(key=lambda event: event[:2])

    # Sets after every group of starts and every group of ends at one instant, the same set a whole
    # number of periods later counted once
    sets, seen, active = [], set(), {}
    for position in range(-1, len(events)):
        if position >= 0:
            time, kind, name, shift, other = events[position]
            if kind == 0:
                active[name] = (name, time, other, shift)
            else:
                active.pop(name)
            following = events[position + 1] if position + 1 < len(events) else None
            if following and following[:2] == (time, kind):
                continue
        lowest = min((member[3] for member in active.values()), default=0.0)
        key = frozenset(list(name for name, _, _ in always) +
                        [(name, round((shift - lowest) / period)) for name, _, _, shift in active.values()])
        if key in seen or not key:
            continue
        seen.add(key)
        sets.append(always + [member[:3] for member in active.values()])
    return sets


GLITCH = {"low": "rise", "high": "fall"}
MODE_NAMES = {"func": "functional", "shift": "shift"}
GLITCH_KINDS = {"func": "data", "shift": "shift"}
FAILING = ("clock or asynchronous pin", "setup", "hold", "victim without timing", "aggressor window unknown")
NOISE_COLUMNS = ("mode", "corner", "net", "driver", "cell", "driver_kind", "family", "constant", "clock", "level",
                 "capacitance", "resistance", "holding_from", "aggressors", "switching", "together", "peak", "width",
                 "receiver", "receiver_cell", "receiver_kind", "curve", "ratio", "span_start", "span_end", "verdict")


def driver_kind(cell):
    if cell is None:
        return "input port"
    for pattern, kind in ((r"^RM_IHPSG13_", "SRAM"), (r"^sg13g2_tie", "tie cell"),
                          (r"^sg13g2_s?lgcp", "clock gate"), (r"^sg13g2_(s?df|dl[hl])", "flop or latch"),
                          (r"^sg13g2_(buf|inv|dlygate)", "buffer or inverter"),
                          (r"^sg13g2_[ao]\d+o?i?_", "AND-OR gate")):
        if re.match(pattern, cell):
            return kind
    return "simple gate"


class Noise:
    """Noise analysis of one mode at one corner: every coupled net as a victim, both levels, against the receivers
    that count in the mode."""

    def __init__(self, mode, corner, parasitics, libraries, nets, states, windows, ramps, drivers, tables, period,
                 scale):
        self.mode, self.corner, self.parasitics, self.nets = mode, corner, parasitics, nets
        self.states, self.windows = states, windows
        self.ramps, self.drivers, self.period, self.scale = ramps, drivers, period, scale
        self.immunity, self.holding = tables
        self.voltage = libraries[0].voltage
        self.static = 0.2 * self.voltage
        self.capacitance, self.sensitive, self.slopes = {}, set(), {}
        for library in libraries:
            self.capacitance.update(library.capacitance)
            self.sensitive.update(library.sensitive)
            self.slopes.update(library.resistance)
        self.missing, self.chains, self.scan_held = {}, {}, set()

    def victim(self, net):
        """The victim's capacitance, wire resistance, holding tables and Liberty slope at each level it can hold."""
        parasitics = self.parasitics
        loads = [(parasitics.cells.get(instance), bit_free(pin)) for instance, pin in parasitics.loads[net]
                 if pin is not None]
        total = parasitics.total[net] + sum(self.capacitance[load] for load in loads)
        cell, pin = self.drivers[net]
        constant, clock = self.states[net]
        levels = ["low", "high"] if constant is None else [("low", "high")[constant]]
        grids, liberty = {}, {}
        slopes = self.slopes.get((cell, pin), {})
        for level in levels:
            grid = self.holding.grids.get((self.corner, cell, pin, level))

            # The SRAMs have no netlist, so their outputs hold with the Liberty's switching slope over any excursion
            if grid is None and SRAM.match(cell or "") and slopes.get({"low": "fall", "high": "rise"}[level]):
                grid = [(self.voltage, slopes[{"low": "fall", "high": "rise"}[level]])]
            if grid is None:
                self.missing.setdefault(f"holding resistance of {cell} pin {pin}", set()).add(net)
                continue
            grids[level] = grid
            liberty[level] = slopes.get({"low": "fall", "high": "rise"}[level], 0.0)
        return {"total": total, "wire": parasitics.wire_resistance[net] / 1000.0, "voltage": self.voltage,
                "grids": grids, "liberty": liberty, "levels": [level for level in levels if level in grids],
                "constant": constant, "clock": clock}

    def pin_kind(self, cell, pin):
        """Kind of a load pin from the immunity table, SRAM for the memories, or None if the table lacks it."""
        if SRAM.match(cell):
            return "SRAM"
        kind = self.immunity.kinds.get((self.corner, cell, pin))
        if kind is None or any((self.corner, cell, pin, glitch) not in self.immunity.curves
                               for glitch in ("rise", "fall")):
            return None
        return kind

    def sensitive_pin(self, cell, pin, kind, clock):
        return clock or kind in ("clock", "async") or (cell, bit_free(pin)) in self.sensitive

    def held(self, instance, pin):
        net = self.parasitics.pins.get(instance, {}).get(pin)
        return None if net is None else self.states.get(net, (None, False))[0]

    def passes(self, instance, pin):
        """Whether a glitch at a combinational input reaches the output under the mode's constants, as the set of
        its possible inversions (empty if blocked). Gates of other functions are taken to pass both ways."""
        cell = self.parasitics.cells[instance]
        if REPEATER.match(cell):
            return {"_inv_" in cell}
        outputs = self.parasitics.outputs.get(instance, [])
        if not outputs or all(self.states.get(net, (None, False))[0] is not None for net in outputs):
            return set()
        family = cell[len("sg13g2_"):].rsplit("_", 1)[0]
        others = [name for name in self.parasitics.pins[instance] if name != pin
                  and self.parasitics.driver.get(self.parasitics.pins[instance][name]) != (instance, name)]

        # Multiplexers by their select constants, as the scan-mode reset multiplexers
        if family in ("mux2", "mux4"):
            if pin.startswith("S"):
                data = {self.held(instance, name) for name in others if name.startswith("A")}
                return set() if len(data) == 1 and None not in data else {False, True}
            index = int(pin[1:])
            for bit, name in enumerate(("S0", "S1") if family == "mux4" else ("S",)):
                select = self.held(instance, name)
                if select is not None and select != (index >> bit) & 1:
                    return set()
            return {False}

        # Simple gates, blocked by a controlling constant on another input
        simple = re.match(r"^(n?)(and|or)\d+(b?)$", family)
        if simple:
            controlling = 0 if simple.group(2) == "and" else 1
            for name in others:
                value = self.held(instance, name)
                if value is not None and value ^ name.endswith("_N") == controlling:
                    return set()
            return {bool(simple.group(1)) != pin.endswith("_N")}
        return {False, True}

    def through(self, instance, pin):
        """Clock, asynchronous and (in shift) scan pins that a glitch at this input reaches, each as (cell, pin,
        kind, whether the path inverts)."""
        return {(end, name, sort, flipped != inverted)
                for inverted in self.passes(instance, pin) for end, name, sort, flipped in self.beyond(instance)}

    def beyond(self, instance):
        """Pins that a combinational cell's output serves through any further combinational cells that pass it
        under the mode's constants. Not only repeaters: the scan-mode multiplexers sit in the reset's path."""
        if instance in self.chains:
            return self.chains[instance]
        self.chains[instance] = set()
        found = set()
        for net in self.parasitics.outputs.get(instance, []):
            clock = self.states.get(net, (None, False))[1]
            for load, pin in self.parasitics.loads[net]:
                if pin is None:
                    continue
                cell = self.parasitics.cells[load]
                kind = self.pin_kind(cell, pin)
                if kind in (None, "passive"):
                    continue
                if kind == "combinational" and REPEATER.match(cell):
                    found |= self.through(load, pin)
                elif self.sensitive_pin(cell, pin, kind, clock):
                    found.add((cell, pin, "clock" if clock or kind == "clock" else "async", False))
                elif kind == "combinational":
                    found |= self.through(load, pin)
                elif self.mode == "shift" and pin in SCAN_PINS and kind == "flop_data":
                    found.add((cell, pin, "scan", False))
        self.chains[instance] = found
        return found

    def receivers(self, net, clock):
        """Load pins judged in this mode. A combinational input whose path reaches clock or asynchronous pins is
        judged at any time, as those pins are (design review R48). In the functional mode a scan input whose
        register's SCE is held at 0 is left out, and judged in shift."""
        found = []
        for instance, pin in self.parasitics.loads[net]:
            if pin is None:
                continue
            cell = self.parasitics.cells[instance]
            kind = self.pin_kind(cell, pin)
            if kind is None:
                self.missing.setdefault(f"immunity curve of {cell} pin {pin}", set()).add(net)
                continue
            if kind == "passive":
                continue
            if self.mode == "func" and kind == "flop_data" and bit_free(pin) == "SCD" and \
                    self.held(instance, "SCE") == 0:
                self.scan_held.add(f"{instance}/{pin}")
                continue
            served = self.through(instance, pin) if kind == "combinational" else set()
            behind = sorted(entry for entry in served if entry[2] != "scan")
            anytime = self.sensitive_pin(cell, pin, kind, clock) or bool(behind)
            label = kind
            if behind and not self.sensitive_pin(cell, pin, kind, clock):
                label = f"{kind} to " + " and ".join(sorted({entry[2] for entry in behind}))
            elif served and not anytime:
                label = f"{kind} to scan"
            if self.mode == "shift" and not (anytime or served or (kind == "flop_data" and pin in SCAN_PINS)):
                continue
            found.append({"pin": f"{instance}/{pin}", "cell": cell, "name": pin, "kind": label, "anytime": anytime,
                          "behind": behind})
        return found

    def floors(self, receiver, glitch):
        """Lowest curves of the pins behind a repeater that lie under the table's failure threshold.

        A glitch under the repeater's own curve moves its output by less than that threshold, 20% of the
        supply, so only a pin that takes less than that could still fail behind it. The SRAMs' static margin
        equals the threshold, and no cell's curve in the table lies under it."""
        found = []
        for cell, pin, _, inverted in receiver["behind"]:
            if SRAM.match(cell):
                continue
            arriving = {"rise": "fall", "fall": "rise"}[glitch] if inverted else glitch
            lowest = min(peak for _, peak in self.immunity.curves[(self.corner, cell, pin, arriving)])
            if lowest < self.static:
                found.append(lowest)
        return found

    def curve(self, receiver, glitch, width):
        if receiver["kind"] == "SRAM":
            return self.static * self.scale
        value = self.immunity.value((self.corner, receiver["cell"], receiver["name"], glitch), width)
        return min([value] + self.floors(receiver, glitch)) * self.scale

    def lowest(self, receivers, glitch, width):
        values = [self.static if receiver["kind"] == "SRAM" else
                  min([self.immunity.lowest((self.corner, receiver["cell"], receiver["name"], glitch), width)] +
                      self.floors(receiver, glitch))
                  for receiver in receivers]
        return min(values) * self.scale if values else math.inf

    def worst_receiver(self, receivers, glitch, glitch_result, width):
        worst = None
        for receiver in receivers:
            curve = self.curve(receiver, glitch, width)
            ratio = math.inf if glitch_result["beyond"] else glitch_result["peak"] / curve
            if worst is None or ratio > worst[0]:
                worst = (ratio, receiver, curve)
        return worst

    def scenario(self, victim, level, members, receivers):
        """Glitch of a set of aggressors switching at once, and its worst receiver."""
        glitch = GLITCH[level]
        parts = [(coupling, self.ramps[glitch][name]) for name, coupling in members]
        result = settle(victim, level, parts)
        if "width" not in result:
            result["width"] = wave_width(self.voltage, victim["total"], result["resistance"], parts, result["peak"]) \
                if result["peak"] > 0 else 0.0
        result["worst"] = self.worst_receiver(receivers, glitch, result, result["width"]) if receivers else None
        return result

    def analyse(self, net):
        couplings = self.parasitics.coupling[net]
        victim = self.victim(net)
        receivers = self.receivers(net, victim["clock"])
        if self.mode == "shift" and not receivers:
            return None
        switching = [(name, coupling) for name, coupling in couplings.items() if self.states[name][0] is None]
        anytime = [receiver for receiver in receivers if receiver["anytime"]]
        data = [receiver for receiver in receivers if not receiver["anytime"]]
        _, _, required_min, required_max = self.windows[net]
        outcomes, all_over = [], False
        for level in victim["levels"]:
            glitch = GLITCH[level]
            everything = self.scenario(victim, level, switching, receivers)
            outcome = {"level": level, "glitch": everything, "span": None, "verdict": "under the curve",
                       "worst": everything["worst"], "together": len(switching)}
            all_over = all_over or bool(everything["worst"]) and everything["worst"][0] > 1

            # Into clock and asynchronous pins with every aggressor at once
            if anytime:
                worst = self.worst_receiver(anytime, glitch, everything, everything["width"])
                if worst[0] > 1:
                    outcome.update(verdict="clock or asynchronous pin", worst=worst)
                    outcomes.append(outcome)
                    continue

            # Into data only by the sets whose windows meet, and only if a set can reach a curve at all. No
            # set is higher than every aggressor at once or wider than its time constant and longest ramp.
            if data and switching and outcome["worst"][0] > 1:
                outcome["verdict"] = "windows apart"
            if data and switching and (everything["beyond"] or everything["peak"] > self.lowest(
                    data, glitch, everything["tau"] * math.log(2) + max(self.ramps[glitch][n] for n, _ in switching))):
                coupling = dict(switching)
                best = None
                for members in overlap_sets(coupling, self.windows, self.ramps[glitch], self.period):
                    parts = [(coupling[name], self.ramps[glitch][name]) for name, _, _ in members]
                    ceiling = wave_peak(self.voltage, victim["total"], everything["resistance"], parts)
                    widest = everything["tau"] * math.log(2) + max(ramp for _, ramp in parts)
                    if not everything["beyond"] and ceiling <= self.lowest(data, glitch, widest):
                        continue
                    result = self.scenario(victim, level, [(name, coupling[name]) for name, _, _ in members], data)
                    ratio = result["worst"][0]
                    if ratio <= 1:
                        continue
                    start = min(member[1] for member in members)
                    end = max(member[2] for member in members) + 3 * result["tau"]
                    if start == -math.inf:
                        verdict = "aggressor window unknown"
                    elif required_max is None:
                        verdict = "victim without timing"
                    else:
                        verdict = window_verdict(start, end, required_min, required_max, self.period)
                    candidate = {"level": level, "glitch": result, "worst": result["worst"], "span": (start, end),
                                 "verdict": verdict or "outside the capture window", "together": len(members)}
                    if best is None or (verdict is not None, ratio) > (best["verdict"] in FAILING, best["worst"][0]):
                        best = candidate
                if best:
                    outcome = best
            outcomes.append(outcome)
        if not outcomes:
            return None
        chosen = max(outcomes, key=lambda outcome: (outcome["verdict"] in FAILING,
                                                    outcome["worst"][0] if outcome["worst"] else 0.0))
        chosen.update(net=net, victim=victim, receivers=receivers, aggressors=len(couplings),
                      switching=len(switching),
                      required=(required_min, required_max), all_over=all_over)
        if chosen["span"] and not math.isinf(chosen["span"][0]) and required_max is not None:
            shift = frame(chosen["span"][0], required_max, self.period)
            chosen["span"] = (chosen["span"][0] - shift, chosen["span"][1] - shift)
        return chosen


def read_session(path):
    if not path.exists():
        fail(f"{path} is missing")
    summary = {"paths": [], "liberty": []}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        fail(f"{path} is incomplete")
    for line in lines[:-1]:
        key, _, value = line.partition(" ")
        if key == "path":
            slack, start, end = value.split(" ", 2)
            summary["paths"].append((float(slack), start, end))
        elif key == "liberty":
            summary["liberty"].append(value)
        elif key in ("mode", "corner", "check"):
            summary[key] = value
        elif key in ("coupling_factor", "clock_period", "nominal_slack", "worst_slack", "total_negative_slack",
                     "failing_endpoints"):
            summary[key] = float(value)
        else:
            fail(f"{path}: cannot read the line '{line}'")
    for key in ("check", "coupling_factor", "clock_period", "nominal_slack", "worst_slack", "failing_endpoints",
                "liberty"):
        if not summary.get(key) and summary.get(key) != 0:
            fail(f"{path} has no {key}")
    return summary


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def aggressor_list(result, count=3):
    return ", ".join(f"{name} {1000 * capacitance:.1f}" for _, name, capacitance in result["aggressors"][:count])


# Noise report

def family(noise, net):
    """Net family of a victim: the clock tree, tie nets, the reset, or the bus or register that drives it."""
    parasitics = noise.parasitics
    constant, clock = noise.states[net]
    if clock:
        return "clock tree"
    source = parasitics.source(net) or ""
    cell = parasitics.cells.get(source) or ""
    if cell.startswith("sg13g2_tie"):
        return "tie net"
    if source in ("scan_en", "scan_mode"):
        return {"scan_en": "scan enable", "scan_mode": "scan mode"}[source]
    kinds = {noise.immunity.kinds.get((noise.corner, parasitics.cells.get(instance), pin))
             for instance, pin in parasitics.loads[net]}
    if source == "rst_n" or source.startswith("u_reset_sync.") or "async" in kinds:
        return "reset"
    for name, prefix in FAMILIES.items():
        if source.startswith(prefix):
            return name
    for name in (net, source):
        if "." in name:
            return re.sub(r"\[\d+\]", "", name.split("$")[0])
    return "logic"


def noise_fields(noise, row):
    net = row["net"]
    glitch, victim = row["glitch"], row["victim"]
    ratio, receiver, curve = row["worst"] or (0.0, None, None)
    cell = noise.drivers[net][0]
    port = noise.parasitics.driver[net][1] is None
    values = {
        "mode": noise.mode, "corner": noise.corner, "net": net, "driver": noise.nets[net][0], "cell": cell,
        "driver_kind": driver_kind(None if port else cell), "family": family(noise, net),
        "constant": "none" if victim["constant"] is None else str(victim["constant"]),
        "clock": "yes" if victim["clock"] else "no", "level": row["level"],
        "capacitance": f"{1000 * victim['total']:.2f}", "resistance": f"{glitch['resistance']:.3f}",
        "holding_from": "beyond table" if glitch["beyond"] else "liberty" if glitch["liberty"] else "table",
        "aggressors": str(row["aggressors"]), "switching": str(row["switching"]), "together": str(row["together"]),
        "peak": f"{glitch['peak']:.4f}",
        "width": f"{glitch['width']:.4f}", "receiver": receiver["pin"] if receiver else "none",
        "receiver_cell": receiver["cell"] if receiver else "none",
        "receiver_kind": receiver["kind"] if receiver else "none",
        "curve": f"{curve:.4f}" if receiver else "none", "ratio": "inf" if math.isinf(ratio) else f"{ratio:.3f}",
        "span_start": time_text(row["span"][0] if row["span"] else None),
        "span_end": time_text(row["span"][1] if row["span"] else None), "verdict": row["verdict"],
    }
    return [values[column] for column in NOISE_COLUMNS]


def peak_text(glitch):
    """A peak past the holding table's last row is at least the figure given."""
    return f"{'>' if glitch['beyond'] else ''}{glitch['peak']:.3f}"


def counted(values):
    found = {}
    for value in values:
        found[value] = found.get(value, 0) + 1
    return found


def noise_report(analyses, arguments):
    lines = [f"Noise analysis: immunity curves and holding resistance from {arguments.noise}", ""]
    if arguments.curve_scale != 1:
        lines += [f"Every immunity curve and the SRAM margin scaled by {arguments.curve_scale:g}, to test the check",
                  ""]
    failing = {}
    for view, (noise, victims) in analyses.items():
        failing[view] = [row for row in victims if row["verdict"] in FAILING]
        over = sum(1 for row in victims if row["all_over"])
        constant = sum(1 for row in victims if row["victim"]["constant"] is not None)
        reasons = counted(row["verdict"] for row in failing[view])
        unheld = {net for missing, nets in noise.missing.items() if missing.startswith("holding") for net in nets}
        behind = sum(1 for row in victims if not row["victim"]["clock"] and
                     any(receiver["behind"] for receiver in row["receivers"]))
        lines.append(
            f"{noise.corner.capitalize()} corner, {MODE_NAMES[noise.mode]} mode: {noise.voltage:.2f} V, "
            f"{len(victims)} coupled nets as victims"
            + (" (those into scan, clock and asynchronous pins)" if noise.mode == "shift" else "") +
            f", {constant} of them constant in this mode"
            + (f", and {len(unheld)} more not analysed for want of a holding row" if unheld else "") +
            f". {behind} outside the clock tree reach clock or asynchronous pins through repeaters or gates and are "
            f"judged at any time"
            + (f". {len(noise.scan_held)} SCD pins left out, their SCE held at 0 (judged in shift)"
               if noise.scan_held else "")
            + f". {len(failing[view])} failing"
            + (" (" + ", ".join(f"{reasons[reason]} {reason}" for reason in FAILING if reason in reasons) + ")"
               if failing[view] else "")
            + f". Over a curve with every aggressor at once: {over}. "
            f"Holding past the table's last row: {sum(1 for row in victims if row['glitch']['beyond'])}. "
            f"The Liberty slope stood above the table on "
            f"{sum(1 for row in failing[view] if row['glitch']['liberty'])} of the failing.")
    lines.append("")

    # Failing victims by class
    rows = []
    for label, key in (("Driver", lambda noise, row: driver_kind(
                           None if noise.parasitics.driver[row["net"]][1] is None else noise.drivers[row["net"]][0])),
                       ("Receiver", lambda noise, row: row["worst"][1]["kind"]),
                       ("Family", lambda noise, row: family(noise, row["net"]))):
        counts = {view: counted(key(analyses[view][0], row) for row in failing[view]) for view in failing}
        names = sorted({name for found in counts.values() for name in found},
                       key=lambda name: -sum(found.get(name, 0) for found in counts.values()))
        for index, name in enumerate(names[:10]):
            rows.append([label if index == 0 else "", name] + [str(counts[view].get(name, 0)) for view in failing])
        if len(names) > 10:
            rows.append(["", f"{len(names) - 10} others"] +
                        [str(sum(counts[view].get(name, 0) for name in names[10:])) for view in failing])
    if rows:
        lines += ["Failing victims by class", "",
                  table(["Class", "Kind"] + [f"{corner.capitalize()} {mode}" for mode, corner in failing], rows), ""]

    # Worst victims
    ranked = sorted(((view, row) for view, (_, victims) in analyses.items() for row in victims
                     if row["worst"]), key=lambda item: (-(item[1]["verdict"] in FAILING), -item[1]["worst"][0],
                                                         -item[1]["glitch"]["peak"]))
    rows = []
    for view, row in ranked[:12]:
        ratio, receiver, curve = row["worst"]
        glitch = row["glitch"]
        rows.append([row["net"], analyses[view][0].drivers[row["net"]][0], view[0], view[1], row["level"],
                     f"{1000 * row['victim']['total']:.1f}", f"{glitch['resistance']:.1f}",
                     f"{row['together']} of {row['aggressors']}", peak_text(glitch), f"{glitch['width']:.3f}",
                     f"{curve:.3f}", f"{receiver['pin']} ({receiver['kind']})", row["verdict"]])
    lines += ["Worst victims" if not any(failing.values()) else "Worst failing victims", "",
              table(["Victim", "Driver", "Mode", "Corner", "Held", "C (fF)", "R (kohm)", "Together", "Peak (V)",
                     "Width (ns)", "Curve (V)", "Receiver", "Verdict"], rows), ""]

    # Constant nets, which hold their level and never switch
    noise, victims = analyses["func", CORNERS[0]]
    groups = {}
    for row in victims:
        constant = row["victim"]["constant"]
        if constant is None:
            continue
        source = noise.parasitics.source(row["net"]) or "logic"
        cell = noise.parasitics.cells.get(source) or ""
        if cell.startswith("sg13g2_tie"):
            key = (f"tie cells ({cell})", constant)
        elif source in noise.parasitics.driver and not cell:
            key = (f"port {source}", constant)
        else:
            key = ("logic behind the constants", constant)
        groups.setdefault(key, []).append(row["net"])
    rows = [[name, str(value), str(len(members)),
             ", ".join(sorted(members)[:3]) + (", ..." if len(members) > 3 else "")]
            for (name, value), members in sorted(groups.items(), key=lambda item: -len(item[1]))]
    lines += ["Constant in the functional mode by the case analysis and the tie cells, never aggressors (every net is "
              "named in crosstalk_noise.tsv, column constant)", "",
              table(["Source", "Value", "Nets", "Such as"], rows), ""]

    # Output ports
    for (mode, corner), (noise, victims) in analyses.items():
        if mode != "func":
            continue
        ports = [row for row in victims if any(pin is None for _, pin in noise.parasitics.loads[row["net"]])]
        if ports:
            top = max(ports, key=lambda row: row["glitch"]["peak"])
            lines.append(f"{corner.capitalize()} corner: {len(ports)} victims also drive output ports, whose receivers "
                         f"are outside the block and not judged here (highest peak {top['glitch']['peak']:.3f} V on "
                         f"{top['net']}).")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=Path, required=True)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--environment", required=True, help="SDC that sets the input ports' driving cell")
    parser.add_argument("--noise", type=Path, default=Path("flow/noise"), help="folder of the noise tables")
    parser.add_argument("--curve-scale", type=float, default=1.0,
                        help="factor on every immunity curve and the SRAM margin, only to test the check")
    parser.add_argument("--open", nargs="*", default=[], choices=KINDS,
                        help="kinds of miss that stand open: the check then exits with 3 if it finds no other")
    arguments = parser.parse_args()
    lines, failures, kinds = [], [], set()

    # Timing under the bound
    sessions = {}
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            summary = sessions[mode, corner] = read_session(arguments.reports / f"crosstalk_{mode}_{corner}.data")
            _, start, end = summary["paths"][0]
            rows.append([mode, corner, summary["check"], f"x{summary['coupling_factor']:g}",
                         f"{summary['nominal_slack']:+.3f}", f"{summary['worst_slack']:+.3f}",
                         f"{summary['failing_endpoints']:.0f}", start, end])
            if summary["worst_slack"] < 0:
                kinds.add(f"{summary['check']}-{mode}")
                failures.append(f"{summary['check']} slack {summary['worst_slack']:+.3f} ns in {mode} mode at the "
                                f"{corner} corner, {summary['failing_endpoints']:.0f} endpoints")
    period = sessions["func", "slow"]["clock_period"]
    lines += [f"Timing under the bound, functional period {period:g} ns (slack in ns)", "",
              table(["Mode", "Corner", "Check", "Coupling", "Nominal", "Bound", "Failing", "Worst start", "Worst end"],
                    rows), ""]

    # Glitch bound at each corner on the functional sessions' edges, and the noise analysis in each mode
    port_cell = port_driver(arguments.environment)
    tables = (Immunity(arguments.noise / "immunity.tsv"), Holding(arguments.noise / "holding.tsv"))
    worst = {}
    estimates, summaries, bound_lines, analyses, glitches_failing = [], [], [], {}, []
    parasitics = None
    for corner in CORNERS:
        libraries = [Library(path) for path in sessions["func", corner]["liberty"]]
        parasitics = Parasitics(arguments.views / f"{arguments.design}_{corner}.spef")
        voltage = libraries[0].voltage
        margin = min(library.lower for library in libraries) * voltage
        nets, states = read_nets(arguments.reports / f"crosstalk_nets_func_{corner}.tsv")
        results, voltage, ramps, drivers = glitches(corner, parasitics, libraries, nets, port_cell, margin)
        over = sorted((result for result in results.values() if result["peak"] > margin), key=lambda r: -r["peak"])
        shares = sorted(results.values(), key=lambda result: -result["share"])
        groups = ", ".join(libraries[0].noise_groups) or "no noise or input_voltage groups"
        bound_lines.append(f"Bound, {corner} corner: {voltage:.2f} V, margin {margin:.3f} V, the cell Liberty has "
                           f"{groups}. {len(results)} coupled nets, {sum(1 for r in shares if r['share'] > 0.5)} over "
                           f"half coupled, the most {100 * shares[0]['share']:.0f}% ({shares[0]['net']}). {len(over)} "
                           f"over the margin, {sum(1 for r in over if r['sensitive'])} of them into clock or "
                           f"asynchronous pins.")

        windows = read_windows(arguments.reports / f"crosstalk_windows_func_{corner}.tsv")
        missing = [net for net in parasitics.coupling if net not in windows]
        if missing:
            fail(f"{corner}: {len(missing)} coupled nets have no timing window, such as {missing[0]}")
        found = estimate(corner, over, windows, nets, sessions["func", corner]["clock_period"], margin)
        estimates += found
        overlapping = [row for row in found if row["peak"] > margin]
        reasons = {}
        for row in overlapping:
            if row["verdict"]:
                reasons[row["verdict"]] = reasons.get(row["verdict"], 0) + 1
        harmful = sum(reasons.values())
        summaries.append(f"{corner.capitalize()} corner: {len(over)} victims over the margin in the bound, "
                         f"{len(overlapping)} with window-overlapping aggressors only, {harmful} harmful by the window "
                         f"test" + (" (" + ", ".join(f"{reasons[reason]} {reason}" for reason in VERDICTS
                                                     if reason in reasons) + ")." if harmful else "."))
        for net, result in results.items():
            if net not in worst or result["ratio"] > worst[net]["ratio"]:
                worst[net] = result

        for mode in MODES:
            if mode != "func":
                nets, states = read_nets(arguments.reports / f"crosstalk_nets_{mode}_{corner}.tsv")
                windows = read_windows(arguments.reports / f"crosstalk_windows_{mode}_{corner}.tsv")
                missing = [net for net in parasitics.coupling if net not in windows]
                if missing:
                    fail(f"{corner}, {mode}: {len(missing)} coupled nets have no timing window, such as {missing[0]}")
                ramps, _, drivers = edges(corner, parasitics, libraries, nets, port_cell)
            noise = Noise(mode, corner, parasitics, libraries, nets, states, windows, ramps, drivers, tables,
                          sessions[mode, corner]["clock_period"], arguments.curve_scale)
            victims = [row for row in (noise.analyse(net) for net in parasitics.coupling) if row]

            # A driver or receiver that the tables do not hold fails the check whatever is open
            for missing, members in sorted(noise.missing.items()):
                kinds.add("noise-table")
                failures.append(f"no {missing} in {arguments.noise} at the {corner} corner in the {MODE_NAMES[mode]} "
                                f"mode, for {len(members)} victims such as {min(members)}")
            analyses[mode, corner] = (noise, victims)
            for row in victims:
                if row["verdict"] in FAILING:
                    kinds.add("glitch-sensitive" if row["verdict"] == FAILING[0] else f"glitch-{GLITCH_KINDS[mode]}")
                    ratio, receiver, curve = row["worst"]
                    glitches_failing.append((-ratio, -row["glitch"]["peak"],
                                             f"glitch of {peak_text(row['glitch'])} V, {row['glitch']['width']:.3f} ns "
                                             f"on {row['net']} into {receiver['pin']} ({receiver['kind']}, curve "
                                             f"{curve:.3f} V) at the {corner} corner in the {MODE_NAMES[mode]} mode, "
                                             f"{row['verdict']}"))
    failures = [failure for failure in failures if failure.startswith("no ")] + \
        [failure for failure in failures if not failure.startswith("no ")] + \
        [text for _, _, text in sorted(glitches_failing)]
    lines += noise_report(analyses, arguments)

    ranked = sorted(worst.values(), key=lambda result: -result["ratio"])
    rows = [[r["net"], r["cell"], r["corner"], f"{1000 * r['total']:.1f}", f"{100 * r['share']:.0f}%",
             f"{r['resistance']:.1f}", r["level"], f"{r['peak']:.3f}", f"{100 * r['ratio']:.0f}%", aggressor_list(r)]
            for r in ranked[:8]]
    lines += ["Glitch bound, a figure beside the noise analysis: the Liberty's switching slope, every aggressor at "
              "once and 20% of the supply", ""] + bound_lines
    lines += ["", "Worst victims by the bound", "",
              table(["Victim", "Driver", "Corner", "C (fF)", "Coupled", "R (kohm)", "Held", "Peak (V)", "Of margin",
                     "Strongest aggressors (fF)"], rows), ""]

    # Buses into the lanes
    for family, source in FAMILIES.items():
        members = [worst[net] for net in parasitics.coupling if (parasitics.source(net) or "").startswith(source)]
        if not members:
            fail(f"no net found for the {family}")
        members.sort(key=lambda result: -result["ratio"])
        rows = [[r["net"], r["corner"], f"{1000 * r['total']:.1f}", f"{100 * r['share']:.0f}%", f"{r['peak']:.3f}",
                 f"{100 * r['ratio']:.0f}%", aggressor_list(r)] for r in members[:4]]
        lines += [f"{family.capitalize()}: {len(members)} nets, "
                  f"{sum(1 for member in members if member['ratio'] > 1)} over the margin", "",
                  table(["Victim", "Corner", "C (fF)", "Coupled", "Peak (V)", "Of margin", "Strongest aggressors (fF)"],
                        rows), ""]

    # Window estimate, which never passes a net that the bound fails
    harmful = {}
    for row in sorted(estimates, key=lambda row: -row["peak"] / row["margin"]):
        if row["verdict"] and row["net"] not in harmful:
            harmful[row["net"]] = row
    ranked = list(harmful.values())
    rows = [[r["net"], r["cell"], r["corner"], f"{r['bound']:.3f}", f"{r['peak']:.3f}",
             f"{r['overlapping']} of {r['aggressors']}", span_text(r["span"]), required_text(r["required"]),
             r["verdict"]] for r in ranked[:8]]
    lines += ["Timing windows, an estimate beside the bound", ""] + summaries + [""]
    if rows:
        lines += [table(["Victim", "Driver", "Corner", "Bound (V)", "Windows (V)", "Aggressors", "Span (ns)",
                         "Required (ns)", "Harmful by"], rows), ""]
    with open(arguments.reports / "crosstalk_estimate.tsv", "w") as tsv:
        tsv.write("\t".join(ESTIMATE_COLUMNS) + "\n")
        for row in estimates:
            tsv.write("\t".join(estimate_field(row, column) for column in ESTIMATE_COLUMNS) + "\n")

    with open(arguments.reports / "crosstalk_noise.tsv", "w") as tsv:
        tsv.write("\t".join(NOISE_COLUMNS) + "\n")
        for corner, (noise, victims) in analyses.items():
            for row in victims:
                tsv.write("\t".join(noise_fields(noise, row)) + "\n")

    # A miss of a kind named open leaves the check open rather than failed; any other kind fails it
    status = 0
    if failures:
        others = sorted(kinds - set(arguments.open))
        status = 1 if others else 3
        verdict = (f"crosstalk: FAIL, kinds not open: {', '.join(others)}" if others else
                   f"crosstalk: OPEN, every miss is of a kind named open: {', '.join(sorted(kinds))}")
        lines.append(verdict)
    else:
        lines.append("crosstalk: pass")
    lines += [f"  {failure}" for failure in failures[:12]]
    if len(failures) > 12:
        lines.append(f"  and {len(failures) - 12} more")
    report = "\n".join(lines) + "\n"
    (arguments.reports / "crosstalk.txt").write_text(report)
    print(report, end="")
    sys.exit(status)


if __name__ == "__main__":
    main()
