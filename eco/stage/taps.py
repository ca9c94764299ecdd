#!/usr/bin/env python3
"""Nets of the base's final netlist that the phase_limit ECO joins, found by simulating their cones."""
import argparse
import collections
import random
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO"}
SAMPLES = 4096


def read_netlist(path):
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in pattern.finditer(text):
        pins = {pin.group(1): pin.group(2).strip() for pin in pin_pattern.finditer(match.group(3))}
        cells[match.group(2)] = (match.group(1), pins)
    if not cells:
        sys.exit(f"taps: no cell read from {path}")
    return cells


def read_functions(path):
    text = open(path).read()
    functions = {}
    for cell in re.finditer(r"\n  cell \((\w+)\) \{(.*?)\n  \}", text, re.S):
        pins = {}
        for pin in re.finditer(r"pin \((\w+)\) \{(.*?)\n    \}", cell.group(2), re.S):
            function = re.search(r'function : "([^"]*)"', pin.group(2))
            if function:
                pins[pin.group(1)] = function.group(1)
        functions[cell.group(1)] = pins
    return functions


def is_register(cell):
    return re.match(r"sg13g2_(s?df|dl|sdl)", cell) is not None


class Simulation:
    """Bit-parallel evaluation of combinational cones, SAMPLES patterns in one integer"""

    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.drivers = {}
        for name, (cell, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
        self.values = {}
        self.mask = (1 << SAMPLES) - 1

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net not in self.drivers:
            raise KeyError(f"{net} has no driver and no value")
        name, pin = self.drivers[net]
        cell, pins = self.cells[name]
        if is_register(cell):
            raise KeyError(f"register output {net} has no value")
        function = self.functions[cell][pin]
        inputs = {pin: self.value(net) for pin, net in pins.items() if re.search(rf"\b{pin}\b", function)}
        expression = re.sub(r"\b([A-Z]\w*)\b", lambda term: f"inputs['{term.group(1)}']", function)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        result = eval(expression) & self.mask
        self.values[net] = result
        return result

    def cone(self, net, seen):
        """Nets in the fan-in of net, up to register outputs"""
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen or net not in self.drivers:
                continue
            seen.add(net)
            name, pin = self.drivers[net]
            cell, pins = self.cells[name]
            if is_register(cell):
                continue
            stack.extend(value for key, value in pins.items() if key not in OUTPUT_PINS)
        return seen


def register(cells, pattern):
    found = [name for name in cells if re.fullmatch(pattern, name)]
    if len(found) != 1:
        sys.exit(f"taps: {len(found)} registers match {pattern}")
    return found[0]


def bits(values, width):
    return [sum(((value >> bit) & 1) << sample for sample, value in enumerate(values)) for bit in range(width)]


parser = argparse.ArgumentParser()
parser.add_argument("--liberty", required=True)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("netlist")
options = parser.parse_args()

cells = read_netlist(options.netlist)
simulation = Simulation(cells, read_functions(options.liberty))
generator = random.Random(options.seed)

# The clamp has no net of its own in the synthesized logic, so we look for nets that carry it while
# filter_output is high. Random register values are applied, a quarter of them with the filter sum on or
# beside a clamp limit, and every net in the fan-in of the correction and status registers is compared with
# the functions that the change needs. The ECO stage picks the candidates nearest its spares.
proportional = []
integrator = []
for sample in range(SAMPLES):
    integral = generator.randint(-32767, 32767) >> generator.randint(0, 15)
    if sample % 4 == 0:
        total = generator.choice([2046, 2047, 2048, 2049, -2047, -2048, -2049, -2050])
        value = total - (integral >> 4)
    else:
        value = generator.randint(-32768, 32767) >> generator.randint(0, 15)
    proportional.append(value)
    integrator.append(integral)
totals = [p + (i >> 4) for p, i in zip(proportional, integrator)]
filter_output = [generator.random() < 0.75 for _ in range(SAMPLES)]
out_valid = [generator.random() < 0.5 for _ in range(SAMPLES)]
out_status = [generator.random() < 0.5 for _ in range(SAMPLES)]


def word(flags):
    return sum(1 << sample for sample, flag in enumerate(flags) if flag)


# Register outputs: the filter's own, the scheduler's output strobes, and random values elsewhere
known = {}
for prefix, values in (("proportional", proportional), ("integrator", integrator)):
    for bit, vector in enumerate(bits([value & 0xFFFF for value in values], 16)):
        known[register(cells, rf"\\u_timing\.{prefix}\[{bit}\]\S*")] = vector
known[register(cells, r"\\u_timing\.filter_output\S*")] = word(filter_output)
known[register(cells, r"\\u_scheduler\.out_valid\S*")] = word(out_valid)
known[register(cells, r"\\u_scheduler\.out_status\S*")] = word(out_status)
for name, (cell, pins) in cells.items():
    if not is_register(cell):
        continue
    value = known.get(name, generator.getrandbits(SAMPLES))
    if "Q" in pins:
        simulation.values[pins["Q"]] = value
    if "Q_N" in pins:
        simulation.values[pins["Q_N"]] = ~value & simulation.mask

# Functions that the change needs; the clamp terms only while filter_output is high
enable = word(filter_output)
targets = {
    "filter_output": (word(filter_output), simulation.mask),
    "clamp_high": (word(total > 2047 for total in totals), enable),
    "clamp_low": (word(total < -2048 for total in totals), enable),
    "status_strobe": (word(v and s for v, s in zip(out_valid, out_status)), simulation.mask),
}

# Every net in the fan-in of the correction and of the status word's bit 13
roots = [pins["D"] for name, (cell, pins) in cells.items()
         if re.fullmatch(r"\\u_timing\.correction\[\d+\]\S*", name) and "D" in pins]
status_bit = register(cells, r"\\u_output\.m_axis_tdata\[13\]\S*")
status_last = register(cells, r"\\u_output\.m_axis_tlast\S*")
roots += [cells[status_bit][1]["D"], cells[status_last][1]["D"]]
nets = set()
for root in roots:
    simulation.cone(root, nets)

found = collections.defaultdict(list)
for net in sorted(nets):
    try:
        value = simulation.value(net)
    except KeyError:
        continue
    for function, (target, care) in targets.items():
        if (value ^ target) & care == 0:
            found[function].append(net)

for function in targets:
    if not found[function]:
        sys.exit(f"taps: no net of the base carries {function}")



def database_name(name):
    """The netlist's escaped identifier as the layout database holds it"""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("[", "\\[").replace("]", "\\]")


print("# Nets of the base by the function that they carry, written by eco/stage/taps.py")
for function in targets:
    print(f"set taps({function}) {{{' '.join('{' + database_name(net) + '}' for net in found[function])}}}")
print(f"set taps(status_register) {{{database_name(status_bit)}}}")
