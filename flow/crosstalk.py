"""Crosstalk bound of the final layout: timing under the coupling factors, the glitch peak of every coupled net,
and a timing-window estimate beside the glitch bound."""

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


# Kinds of miss: negative slack of a check in a mode, and glitches into clock or asynchronous pins or into data
KINDS = ["setup-func", "setup-shift", "hold-func", "hold-shift", "glitch-sensitive", "glitch-data"]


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
        self.pins, self.cells, self.driver, self.loads = {}, {}, {}, {}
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
    if not path.exists():
        fail(f"{path} is missing")
    rows = path.read_text().splitlines()
    if not rows or rows[0].split("\t") != ["net", "driver", "slew_rise", "slew_fall"]:
        fail(f"{path} has no header")
    nets = {}
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != 4:
            fail(f"{path}: cannot read the line '{row}'")
        nets[plain(fields[0])] = (plain(fields[1]), float(fields[2]), float(fields[3]))
    return nets


def port_driver(sdc):
    found = re.search(r"set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)", Path(sdc).read_text())
    if not found:
        fail(f"{sdc} names no driving cell for the inputs")
    return found.group(1), found.group(2)


def glitches(corner, parasitics, libraries, nets, port_cell, margin):
    resistance, capacitance, sensitive = {}, {}, set()
    for library in libraries:
        resistance.update({key: (value, library) for key, value in library.resistance.items()})
        capacitance.update(library.capacitance)
        sensitive.update(library.sensitive)
    voltage = libraries[0].voltage

    missing = [net for net in parasitics.coupling if net not in nets]
    if missing:
        fail(f"{corner}: {len(missing)} coupled nets have no driver data, such as {missing[0]}")

    # Full swing time of each net's sharpest rising and falling edge
    ramps = {"rise": {}, "fall": {}}
    holding = {}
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
    return results, voltage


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=Path, required=True)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--environment", required=True, help="SDC that sets the input ports' driving cell")
    parser.add_argument("--margin", type=float, help="noise margin in volts in place of the Liberty's, to test the check")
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

    # Glitch bound at each corner, on the functional sessions' edges
    port_cell = port_driver(arguments.environment)
    worst = {}
    estimates, summaries = [], []
    parasitics = None
    for corner in CORNERS:
        libraries = [Library(path) for path in sessions["func", corner]["liberty"]]
        parasitics = Parasitics(arguments.views / f"{arguments.design}_{corner}.spef")
        voltage = libraries[0].voltage
        margin = min(library.lower for library in libraries) * voltage
        if arguments.margin is not None:
            margin = arguments.margin
            lines.append(f"{corner}: noise margin forced to {margin:.3f} V to test the check")
        nets = read_nets(arguments.reports / f"crosstalk_nets_{corner}.tsv")
        results, voltage = glitches(corner, parasitics, libraries, nets, port_cell, margin)
        over = sorted((result for result in results.values() if result["peak"] > margin), key=lambda r: -r["peak"])
        shares = sorted(results.values(), key=lambda result: -result["share"])
        groups = ", ".join(libraries[0].noise_groups) or "no noise or input_voltage groups"
        lines.append(f"Glitch, {corner} corner: {voltage:.2f} V, margin {margin:.3f} V, the cell Liberty has {groups}. "
                     f"{len(results)} coupled nets, {sum(1 for r in shares if r['share'] > 0.5)} over half coupled, "
                     f"the most {100 * shares[0]['share']:.0f}% ({shares[0]['net']}). {len(over)} over the margin, "
                     f"{sum(1 for r in over if r['sensitive'])} of them into clock or asynchronous pins.")
        for result in over:
            kinds.add("glitch-sensitive" if result["sensitive"] else "glitch-data")
            failures.append(f"glitch of {result['peak']:.3f} V on {result['net']} at the {corner} corner "
                            f"(margin {margin:.3f} V)")

        windows = read_windows(arguments.reports / f"crosstalk_windows_{corner}.tsv")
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

    ranked = sorted(worst.values(), key=lambda result: -result["ratio"])
    rows = [[r["net"], r["cell"], r["corner"], f"{1000 * r['total']:.1f}", f"{100 * r['share']:.0f}%",
             f"{r['resistance']:.1f}", r["level"], f"{r['peak']:.3f}", f"{100 * r['ratio']:.0f}%", aggressor_list(r)]
            for r in ranked[:8]]
    lines += ["", "Worst victims", "",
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
    lines += ["Timing windows, an estimate beside the bound (the bound alone decides)", ""] + summaries + [""]
    if rows:
        lines += [table(["Victim", "Driver", "Corner", "Bound (V)", "Windows (V)", "Aggressors", "Span (ns)",
                         "Required (ns)", "Harmful by"], rows), ""]
    with open(arguments.reports / "crosstalk_estimate.tsv", "w") as tsv:
        tsv.write("\t".join(ESTIMATE_COLUMNS) + "\n")
        for row in estimates:
            tsv.write("\t".join(estimate_field(row, column) for column in ESTIMATE_COLUMNS) + "\n")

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
