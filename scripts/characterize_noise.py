#!/usr/bin/env python3
"""Write flow/noise/immunity.tsv and flow/noise/holding.tsv from ngspice runs of the kit's cell netlists."""

import argparse
import concurrent.futures
import ctypes
import itertools
import math
import multiprocessing
import os
import re
import shutil
import sys
import tempfile
import time
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
OUTPUT = ROOT / "flow" / "noise"
GENERATOR = "scripts/characterize_noise.py"

# Kit files under $PDK_ROOT and $FLOW_HOME
NETLIST = "ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
MODELS = "ihp-sg13g2/libs.tech/ngspice/models/cornerMOSlv.lib"
SPICEINIT = "ihp-sg13g2/libs.tech/ngspice/.spiceinit"
OSDI = "ihp-sg13g2/libs.tech/ngspice/osdi"
LIBERTY = {
    "slow": "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    "fast": "platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
}


@dataclass(frozen=True)
class Corner:
    section: str
    temperature: float
    supply: float


CORNERS = {"slow": Corner("mos_ss", 125.0, 1.08), "fast": Corner("mos_ff", -40.0, 1.32)}

# The delay gates' and RESET_B's curves still fall between 2 and 5 ns, so the grid ends at 20 ns. Below 0.5 ns,
# where the curves fall fastest, steps of about 1.5 keep the noise analysis's reading, the lower of the two grid
# values around a width, close to the curve.
WIDTHS = (0.02, 0.03, 0.05, 0.07, 0.1, 0.14, 0.2, 0.3, 0.5, 1.0, 2.0, 5.0, 20.0)
GLITCHES = ("rise", "fall")
RESOLUTION = 0.0005
FIRST_STEP = 0.008
EXCURSIONS = tuple(round(0.05 * step, 2) for step in range(1, 17))
SWEEP_STEP = 0.005
HOLDING_ONLY = False
SAMPLE = ("sg13g2_inv_1", "sg13g2_inv_2", "sg13g2_inv_4", "sg13g2_nand2_1", "sg13g2_nor2b_2", "sg13g2_einvn_4",
          "sg13g2_dfrbpq_1", "sg13g2_tiehi", "sg13g2_buf_16")

# Set from the Liberty: output load in pF, failure threshold as a share of the supply
LOAD = 0.0
THRESHOLD = {}

# Glitch and preamble timing, ns
GLITCH_START = 0.1
EDGE_SHARE = 0.2
PHASES = (0.0, 1.5, 3.0, 4.5)
PREAMBLE_END = 7.0
PREAMBLE_EDGE = 0.05


def fail(message):
    sys.exit("characterize_noise: " + message)


class SimulationError(Exception):
    pass


# Liberty reader

LIBERTY_TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def child(self, kind):
        found = self.children(kind)
        return found[0] if found else None


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"{path}: unreadable text at offset {position}")
        position = match.end()
        if not match.group().isspace():
            tokens.append(match.group())
    if position != len(text):
        raise ValueError(f"{path}: unreadable text at offset {position}")

    index = 0

    def statement(parent):
        nonlocal index
        name = tokens[index]
        index += 1
        if tokens[index] == ":":
            index += 1
            value = []
            while tokens[index] != ";":
                value.append(unquote(tokens[index]))
                index += 1
            index += 1
            parent.attributes[name] = " ".join(value)
            return
        if tokens[index] != "(":
            raise ValueError(f"{path}: expected '(' after {name}")
        index += 1
        args = []
        while tokens[index] != ")":
            if tokens[index] != ",":
                args.append(unquote(tokens[index]))
            index += 1
        index += 1
        if index < len(tokens) and tokens[index] == "{":
            index += 1
            group = Group(name, args)
            while tokens[index] != "}":
                statement(group)
            index += 1
            parent.groups.append(group)
            return
        if index < len(tokens) and tokens[index] == ";":
            index += 1
        parent.complex[name] = args

    top = Group("file", [])
    while index < len(tokens):
        statement(top)
    library = top.child("library")
    if library is None:
        raise ValueError(f"{path}: no library group")
    return library


# Boolean functions of the Liberty

FUNCTION_TOKEN = re.compile(r"\s+|[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]")


def parse_function(text):
    tokens = []
    position = 0
    for match in FUNCTION_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if not match.group().isspace():
            tokens.append(match.group())
    if position != len(text):
        raise ValueError(f"unreadable function '{text}'")
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and (peek() in ("*", "&", "!", "(") or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if index != len(tokens):
        raise ValueError(f"unreadable function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(branch) for branch in tree[1:]))


# Cell netlists

@dataclass
class Device:
    name: str
    nodes: list
    model: str

    @property
    def channel(self):
        if "nmos" in self.model:
            return "n"
        if "pmos" in self.model:
            return "p"
        return None


def read_netlist(path):
    circuits = {}
    current = None
    lines = []
    for raw in Path(path).read_text().splitlines():
        if raw.startswith("+") and lines:
            lines[-1] += " " + raw[1:]
        else:
            lines.append(raw)
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            current = circuits[words[1]] = {"ports": words[2:], "devices": []}
        elif keyword == ".ends":
            current = None
        elif current is not None and keyword.startswith("x"):
            plain = [word for word in words[1:] if "=" not in word]
            current["devices"].append(Device(words[0], plain[:-1], plain[-1]))
    return circuits


def stage_outputs(devices, pin, rails):
    """Nets of the first stage driven by a pin: reached through series devices, touching both channel types."""
    touching = {}
    for device in devices:
        if device.channel:
            for net in (device.nodes[0], device.nodes[2]):
                touching.setdefault(net, []).append(device)
    found, seen = set(), set()
    frontier = [net for device in devices if device.channel and device.nodes[1] == pin
                for net in (device.nodes[0], device.nodes[2])]
    while frontier:
        net = frontier.pop()
        if net in rails or net in seen:
            continue
        seen.add(net)
        channels = {device.channel for device in touching.get(net, [])}
        if len(channels) == 2:
            found.add(net)
            continue
        for device in touching.get(net, []):
            frontier += [other for other in (device.nodes[0], device.nodes[2]) if other != net]
    return sorted(found)


# Cells: pins, kinds and storage

@dataclass
class Pin:
    name: str
    direction: str
    function: object = None
    three_state: object = None
    capacitance: float = 0.0


class Storage:
    """Behaviour of a flop, latch or clock gate from its Liberty groups, for preambles and expected outputs."""

    def __init__(self, cell):
        self.kind = None
        self.clear = self.preset = None
        self.both = (0, 1)
        flop, latch, table = cell.child("ff"), cell.child("latch"), cell.child("statetable")
        if flop:
            self.kind = "ff"
            self.names = flop.args
            self.trigger = parse_function(flop.attributes["clocked_on"])
            self.load = parse_function(flop.attributes["next_state"])
            self._asynchronous(flop)
            self.clock = self._single(variables(self.trigger))
        elif latch:
            self.kind = "latch"
            self.names = latch.args
            self.trigger = parse_function(latch.attributes["enable"])
            self.load = parse_function(latch.attributes["data_in"])
            self._asynchronous(latch)
            self.clock = self._single(variables(self.trigger))
        elif table:
            self.kind = "table"
            self.columns = table.args[0].split()
            self.names = table.args[1].split()
            self.rows = []
            for row in table.attributes["table"].split(","):
                fields = [part.split() for part in row.split(":")]
                if len(fields) != 3 or len(fields[0]) != len(self.columns):
                    raise ValueError(f"{cell.args[0]}: unreadable state table row '{row}'")
                self.rows.append((fields[0], fields[2][0]))
            clocks = [pin.args[0] for pin in cell.children("pin") if pin.attributes.get("clock") == "true"]
            self.clock = self._single(set(clocks))
        else:
            raise ValueError(f"{cell.args[0]}: no ff, latch or statetable group")
        self.asynchronous = sorted(set().union(*(variables(tree) for tree in (self.clear, self.preset) if tree)))

    def _asynchronous(self, group):
        if "clear" in group.attributes:
            self.clear = parse_function(group.attributes["clear"])
        if "preset" in group.attributes:
            self.preset = parse_function(group.attributes["preset"])
        if "clear_preset_var1" in group.attributes:
            self.both = tuple(int(group.attributes[name] == "H") for name in ("clear_preset_var1", "clear_preset_var2"))

    @staticmethod
    def _single(names):
        if len(names) != 1:
            raise ValueError(f"expected one clock pin, found {sorted(names)}")
        return next(iter(names))

    def table_result(self, inputs):
        for pattern, result in self.rows:
            if all(entry == "-" or entry == "LH"[inputs[name]] for entry, name in zip(pattern, self.columns)):
                return result
        raise ValueError(f"no state table row for {inputs}")

    def loaded(self, inputs):
        """Value stored when the storage is open with these inputs, or None when it is closed."""
        if self.kind == "ff":
            return evaluate(self.load, inputs)
        if self.kind == "latch":
            return evaluate(self.load, inputs) if evaluate(self.trigger, inputs) else None
        result = self.table_result(inputs)
        return None if result == "N" else int(result == "H")

    def levels(self):
        """Clock levels (open, closed) of the preamble: the second one stores the value."""
        if self.kind == "ff":
            low = evaluate(self.trigger, {self.clock: 0})
            return (0, 1) if not low else (1, 0)
        if self.kind == "latch":
            return (1, 0) if evaluate(self.trigger, {self.clock: 1}) else (0, 1)
        for level in (0, 1):
            if self.table_result({name: 0 if name != self.clock else level for name in self.columns}) != "N":
                return level, 1 - level
        raise ValueError("clock gate never opens")

    def step(self, state, before, inputs):
        cleared = self.clear is not None and evaluate(self.clear, inputs)
        preset = self.preset is not None and evaluate(self.preset, inputs)
        if cleared and preset:
            return ("both", self.both)
        if cleared:
            return 0
        if preset:
            return 1
        if self.kind == "ff":
            if before is not None and not evaluate(self.trigger, before) and evaluate(self.trigger, inputs):
                return evaluate(self.load, inputs)
            return state
        loaded = self.loaded(inputs)
        return state if loaded is None else loaded

    def values(self, state, inputs):
        values = dict(inputs)
        if isinstance(state, tuple):
            values[self.names[0]], values[self.names[1]] = state[1]
        elif state is not None:
            values[self.names[0]] = state
            if len(self.names) > 1:
                values[self.names[1]] = 1 - state
        return values


class Cell:
    def __init__(self, group, circuit, library_name):
        self.name = group.args[0]
        self.pins = {}
        for pin in group.children("pin"):
            attributes = pin.attributes
            self.pins[pin.args[0]] = Pin(
                pin.args[0], attributes.get("direction", ""),
                parse_function(attributes["function"]) if "function" in attributes
                else parse_function(attributes["state_function"]) if "state_function" in attributes else None,
                parse_function(attributes["three_state"]) if "three_state" in attributes else None,
                float(attributes.get("capacitance", 0.0)))
        self.inputs = [name for name, pin in self.pins.items() if pin.direction in ("input", "inout")]
        self.outputs = [name for name, pin in self.pins.items() if pin.direction in ("output", "inout")]
        sequential = any(group.child(kind) for kind in ("ff", "latch", "statetable"))
        self.storage = Storage(group) if sequential else None
        if circuit is None:
            raise ValueError(f"{self.name} has no subcircuit in {library_name}")
        self.ports = circuit["ports"]
        self.devices = circuit["devices"]
        missing = [name for name in self.pins if name not in self.ports and self.pins[name].direction != "internal"]
        if missing:
            raise ValueError(f"{self.name}: Liberty pins {missing} are not ports of the netlist")
        self.gates = {device.nodes[1] for device in self.devices if device.channel}
        self.delay = {}

    def kind(self, pin):
        if pin not in self.gates:
            return "passive"
        if self.pins[pin].direction == "inout":
            return "flop_data"
        if self.storage is None:
            return "combinational"
        if pin == self.storage.clock:
            return "clock"
        if pin in self.storage.asynchronous:
            return "async"
        return "flop_data"

    def data_pins(self, exclude=()):
        skip = {self.storage.clock, *self.storage.asynchronous, *exclude}
        return [name for name in self.inputs if name not in skip and self.pins[name].direction == "input"]

    def inactive(self):
        """Levels at which the asynchronous pins are released."""
        levels = {}
        for name in self.storage.asynchronous:
            trees = [tree for tree in (self.storage.clear, self.storage.preset) if tree and name in variables(tree)]
            if any(variables(tree) != {name} for tree in trees):
                raise ValueError(f"{self.name}: asynchronous function of more than {name}")
            released = [level for level in (0, 1) if not any(evaluate(tree, {name: level}) for tree in trees)]
            if len(released) != 1:
                raise ValueError(f"{self.name}: {name} has no single inactive level")
            levels[name] = released[0]
        return levels

    def output_levels(self, values):
        """Level of every output (0, 1 or 'Z') from the input and state values."""
        levels = {}
        for name in self.outputs:
            pin = self.pins[name]
            if pin.function is None:
                levels[name] = None
            elif pin.three_state is not None and evaluate(pin.three_state, values):
                levels[name] = "Z"
            else:
                levels[name] = evaluate(pin.function, values)
        return levels


def assignments(names):
    for bits in itertools.product((0, 1), repeat=len(names)):
        yield dict(zip(names, bits))


# Storage states and preambles

@dataclass(frozen=True)
class State:
    stored: int
    inputs: tuple

    @property
    def levels(self):
        return dict(self.inputs)


def make_state(stored, inputs):
    return State(stored, tuple(sorted(inputs.items())))


def preamble(cell, state):
    """Input levels of the four preamble phases and the storage's value after each."""
    storage = cell.storage
    opened, closed = storage.levels()
    test = state.levels
    release = cell.inactive()
    data = cell.data_pins()
    for candidate in assignments(data):
        first = {**test, **release, **candidate, storage.clock: opened}
        second = {**first, storage.clock: closed}
        stored = storage.step(storage.step(None, None, first), first, second)
        if stored == state.stored:
            break
    else:
        raise ValueError(f"{cell.name}: no data stores {state.stored}")
    third = {**second, storage.clock: test[storage.clock]}
    phases = [first, second, third, test]
    value = None
    before = None
    for inputs in phases:
        value = storage.step(value, before, inputs)
        before = inputs
    return phases, value


def expected_outputs(cell, state):
    _, value = preamble(cell, state)
    return cell.output_levels(cell.storage.values(value, state.levels))


# Simulation decks

def node(pin):
    return "p_" + pin.lower()


def deck_head(corner, title):
    pdk = Path(os.environ["PDK_ROOT"])
    return [f"* {title}", f'.lib "{pdk / MODELS}" {corner.section}', f'.include "{pdk / NETLIST}"',
            f".temp {corner.temperature:g}", f"vdd vdd 0 {corner.supply:g}"]


def cell_instance(cell):
    ports = []
    for port in cell.ports:
        if port == "VDD":
            ports.append("vdd")
        elif port == "VSS":
            ports.append("0")
        else:
            ports.append(node(port))
    return "xcell " + " ".join(ports) + " " + cell.name


def preamble_points(values, supply, unit):
    points = [f"0 {values[0] * supply:g}"]
    for start, before, after in zip(PHASES[1:], values, values[1:]):
        points += [f"{start:g}{unit} {before * supply:g}", f"{start + PREAMBLE_EDGE:g}{unit} {after * supply:g}"]
    return " ".join(points)


def nodeset_lines(voltages):
    items = [f"v({name})={value:.5f}" for name, value in sorted(voltages.items())]
    return [".nodeset " + " ".join(items[start:start + 8]) for start in range(0, len(items), 8)]


# ngspice sessions

class VectorInfo(ctypes.Structure):
    _fields_ = [("name", ctypes.c_char_p), ("type", ctypes.c_int), ("flags", ctypes.c_short),
                ("real", ctypes.POINTER(ctypes.c_double)), ("complex", ctypes.c_void_p),
                ("length", ctypes.c_int)]


PRINT = ctypes.CFUNCTYPE(ctypes.c_int, ctypes.c_char_p, ctypes.c_int, ctypes.c_void_p)
EXIT = ctypes.CFUNCTYPE(ctypes.c_int, ctypes.c_int, ctypes.c_bool, ctypes.c_bool, ctypes.c_int, ctypes.c_void_p)
PROBLEM = re.compile(r"\berror\b|aborted|singular|too small|not found|unknown", re.I)


class Simulator:
    def __init__(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        pdk = Path(os.environ["PDK_ROOT"])
        shutil.copy(pdk / SPICEINIT, folder / ".spiceinit")
        os.chdir(folder)
        self.folder = folder
        self.lines = []
        self.exited = False
        self.library = ctypes.CDLL("libngspice.so.0")
        self.library.ngGet_Vec_Info.restype = ctypes.POINTER(VectorInfo)
        self.library.ngSpice_AllVecs.restype = ctypes.POINTER(ctypes.c_char_p)
        self.library.ngSpice_CurPlot.restype = ctypes.c_char_p
        self._print = PRINT(self._on_print)
        self._exit = EXIT(self._on_exit)
        self.library.ngSpice_Init(self._print, None, self._exit, None, None, None, None)
        problems = [line for line in self.lines if PROBLEM.search(line)]
        if problems:
            raise SimulationError("ngspice did not start cleanly:\n" + "\n".join(problems))
        # ngspice evaluates devices on two OpenMP threads unless told otherwise
        self.command("set num_threads=1")

    def _on_print(self, text, ident, user):
        self.lines.append(text.decode(errors="replace"))
        return 0

    def _on_exit(self, status, unload, quit_, ident, user):
        self.exited = True
        return 0

    def command(self, text):
        self.lines = []
        self.library.ngSpice_Command(text.encode())
        problems = [line for line in self.lines if PROBLEM.search(line)]
        if self.exited or problems:
            raise SimulationError(f"ngspice '{text}' failed:\n" + "\n".join(problems or self.lines[-20:]))

    def load(self, lines, name):
        path = self.folder / f"{name}.cir"
        path.write_text("\n".join(lines + [".end"]) + "\n")
        self.command(f"source {path}")

    def vector(self, name):
        pointer = self.library.ngGet_Vec_Info(name.encode())
        if not pointer or pointer.contents.length == 0:
            raise SimulationError(f"no vector {name}")
        info = pointer.contents
        return np.ctypeslib.as_array(info.real, shape=(info.length,)).copy()

    def names(self):
        table = self.library.ngSpice_AllVecs(self.library.ngSpice_CurPlot())
        found = []
        index = 0
        while table[index]:
            found.append(table[index].decode())
            index += 1
        return found

    def release(self):
        self.command("destroy all")
        self.command("remcirc")


SESSION = None


def start_session(folder, load, thresholds):
    global SESSION, LOAD
    os.environ["PDK"] = "ihp-sg13g2"
    LOAD = load
    THRESHOLD.update(thresholds)
    SESSION = Simulator(Path(folder) / f"worker{os.getpid()}")


# Preamble runs

def settle_states(task):
    cell, corner_name, states = task
    corner = CORNERS[corner_name]
    lines = deck_head(corner, f"{cell.name} preamble") + [cell_instance(cell)]
    lines += [f"v_{name.lower()} {node(name)} 0 pwl({preamble_points([0] * 4, corner.supply, 'n')})"
              for name in cell.inputs]
    lines += [f"c_{name.lower()} {node(name)} 0 {LOAD}p" for name in cell.outputs]
    SESSION.load(lines, "preamble")
    results = {}
    for state in states:
        phases, _ = preamble(cell, state)
        for name in cell.inputs:
            points = preamble_points([phase[name] for phase in phases], corner.supply, "e-9")
            SESSION.command(f"alter @v_{name.lower()}[pwl] = [ {points} ]")
        SESSION.command(f"tran 10p {PREAMBLE_END:g}n 0 0.1n")
        voltages = {}
        for name in SESSION.names():
            if name.startswith("xcell.") or name.startswith("p_"):
                voltages[name] = float(SESSION.vector(name)[-1])
        expected = expected_outputs(cell, state)
        for name, level in expected.items():
            if level in (0, 1) and abs(voltages[node(name)] - level * corner.supply) > 0.05 * corner.supply:
                raise SimulationError(f"{cell.name} at {corner_name}: the preamble of {state} left {name} at "
                                      f"{voltages[node(name)]:.3f} V, expected {level}")
        SESSION.command("destroy all")
        results[state] = voltages
    SESSION.release()
    return ("states", cell.name, corner_name, results, len(states))


# Immunity curves

@dataclass
class Test:
    held: dict
    observed: dict
    nodeset: dict = field(default_factory=dict)
    initial: dict = field(default_factory=dict)
    holder: str = ""
    label: str = ""


def combinational_tests(cell, pin, level):
    tests = []
    others = [name for name in cell.inputs if name != pin]
    for side in assignments(others):
        held = {**side, pin: level}
        before = cell.output_levels(held)
        after = cell.output_levels({**side, pin: 1 - level})
        if before == after:
            continue
        observed, initial, holder = {}, {}, ""
        for name in cell.outputs:
            if before[name] in (0, 1):
                observed[node(name)] = before[name]
            elif before[name] == "Z" and after[name] in (0, 1):
                # A disabled output is held by the kit's bus holder at the level opposite to the one the
                # enable would drive, since nothing else defines a floating three-state net.
                observed[node(name)] = 1 - after[name]
                initial[node(name)] = 1 - after[name]
                holder = node(name)
        tests.append(Test(held, observed, initial=initial, holder=holder, label=str(held)))
    return tests


def storage_states(cell, pin, level):
    """Test states of a storage cell's pin held at a level, by the pin's kind."""
    storage = cell.storage
    release = cell.inactive()
    opened = storage.levels()[0]
    data_pins = cell.data_pins()

    def loading(value):
        """First data state, in a fixed order, that would load the value into the open storage."""
        for data in assignments(data_pins):
            if storage.loaded({**release, **data, storage.clock: opened}) == value:
                return data
        raise ValueError(f"{cell.name}: no data state loads {value}")

    states = []
    kind = cell.kind(pin)
    if kind == "clock":
        for stored in (0, 1):
            states.append(make_state(stored, {**release, **loading(1 - stored), pin: level}))
    elif kind == "async":
        asserted = {**release, pin: level}
        forced = storage.step(None, None, {**asserted, **loading(0), storage.clock: 1 - opened})
        for clock in (0, 1):
            for stored in ((0, 1) if forced is None else (forced,)):
                data = loading(1 - stored)
                states.append(make_state(stored, {**asserted, **data, storage.clock: clock}))
    else:
        # The first stage of an edge-triggered flop lies ahead of its master latch, so the stored value
        # cannot change what the stage does; latches and clock gates keep both.
        others = [name for name in data_pins if name != pin]
        for stored in ((0,) if storage.kind == "ff" else (0, 1)):
            for clock in (0, 1):
                for data in assignments(others):
                    loads = {storage.loaded({**release, **data, pin: value, storage.clock: opened}) for value in (0, 1)}
                    if len(loads) == 2:
                        states.append(make_state(stored, {**release, **data, storage.clock: clock, pin: level}))
    return states


def holding_states(cell):
    if cell.storage is None:
        return []
    release = cell.inactive()
    states = []
    for stored in (0, 1):
        for clock in (0, 1):
            for data in assignments(cell.data_pins()):
                states.append(make_state(stored, {**release, **data, cell.storage.clock: clock}))
    for name in cell.storage.asynchronous:
        for clock in (0, 1):
            for data in assignments(cell.data_pins()):
                states.append(make_state(0, {**release, **data, cell.storage.clock: clock, name: 1 - release[name]}))
    return states


def storage_tests(cell, pin, level, settled):
    tests = []
    stages = stage_outputs(cell.devices, pin, {"VDD", "VSS"}) if cell.kind(pin) == "flop_data" else []
    for state in storage_states(cell, pin, level):
        observed = {node(name): value for name, value in expected_outputs(cell, state).items() if value in (0, 1)}
        for net in stages:
            observed["xcell." + net.lower()] = None
        label = f"stored {state.stored} {state.levels}"
        tests.append(Test(state.levels, observed, nodeset=settled[state], label=label))
    return tests


def keeper_tests(cell, pin, level):
    stages = stage_outputs(cell.devices, pin, {"VDD", "VSS"})
    return [Test({pin: level}, {"xcell." + net.lower(): None for net in stages}, label="keeper")]


def transient(width, stop, refine=1):
    return f"tran {min(width / 20, 0.01) / refine:.6g}n {stop:.6g}n 0 {min(width, 0.1) / refine:.6g}n"


def glitch_run(width, stop):
    """Transient of a glitch, run again once with Gear integration and a tenth of the time step when ngspice
    stops for a too small time step, which the trapezoidal rule can hit on a flop's internal node while the
    glitch holds it near its switching point. Returns whether the retry was needed."""
    try:
        SESSION.command(transient(width, stop))
        return False
    except SimulationError as error:
        if "too small" not in str(error).lower():
            raise
        first = next(line for line in str(error).splitlines() if "too small" in line.lower())
    SESSION.command("destroy all")
    SESSION.command("option method=gear")
    try:
        SESSION.command(transient(width, stop, refine=10))
    except SimulationError as error:
        raise SimulationError(f"the retry with Gear integration failed as well: {error}") from None
    finally:
        SESSION.command("option method=trapezoidal")
    print(f"characterize_noise: run again with Gear integration after: {first}", file=sys.stderr, flush=True)
    return True


def search(passes, supply, guess=None, failing=None):
    """Largest peak that passes, by bisection in a bracket grown from a guess or down from a failing peak."""
    low, high = None, failing
    if failing is None:
        if passes(guess):
            if guess >= supply:
                return supply
            low = guess
        else:
            high = guess
    step = FIRST_STEP
    while high is None:
        trial = min(low + step, supply)
        if not passes(trial):
            high = trial
        elif trial >= supply:
            return supply
        else:
            low = trial
        step *= 4
    while low is None:
        trial = max(high - step, 0.0)
        if trial == 0.0 or passes(trial):
            low = trial
        else:
            high = trial
        step *= 4
    while high - low > RESOLUTION:
        middle = 0.5 * (low + high)
        if passes(middle):
            low = middle
        else:
            high = middle
    return low


def immunity(task):
    cell, corner_name, pin, glitch, settled, widths = task
    corner = CORNERS[corner_name]
    supply = corner.supply
    level = 0 if glitch == "rise" else 1
    kind = cell.kind(pin)
    if kind == "passive":
        return ("immunity", cell.name, corner_name, pin, glitch, {width: supply for width in widths}, 0, 0)
    if cell.storage is not None:
        tests = storage_tests(cell, pin, level, settled)
    elif cell.pins[pin].direction == "inout":
        tests = keeper_tests(cell, pin, level)
    else:
        tests = combinational_tests(cell, pin, level)
    if not tests:
        raise SimulationError(f"{cell.name} {pin}: no input state makes an output depend on the pin")
    threshold = THRESHOLD[corner_name] * supply
    settle = 1.5 + 3.0 * cell.delay[corner_name]
    sign = 1 if glitch == "rise" else -1
    runs = retries = 0

    # Every state's circuit stays loaded, so each width can start with the state that was worst at the last
    for test in tests:
        lines = deck_head(corner, f"{cell.name} {pin} {glitch} {test.label}") + [cell_instance(cell)]
        for name in cell.inputs:
            if name == pin:
                lines.append(f"v_base {node(name)}_base 0 {test.held[name] * supply:g}")
                lines.append(f"v_glitch {node(name)} {node(name)}_base pulse(0 0 1n 1n 1n 1n 1u)")
            elif name in test.held:
                lines.append(f"v_{name.lower()} {node(name)} 0 {test.held[name] * supply:g}")
        lines += [f"c_{name.lower()} {node(name)} 0 {LOAD}p" for name in cell.outputs if name != pin]
        if test.holder:
            lines.append(f"xholder {test.holder} vdd 0 sg13g2_sighold")
        lines += nodeset_lines(test.nodeset)
        if test.initial:
            lines.append(".ic " + " ".join(f"v({name})={value * supply:g}" for name, value in test.initial.items()))
        lines.append(".save " + " ".join(f"v({name})" for name in test.observed))
        SESSION.load(lines, "immunity")
    rails = [{} for _ in tests]

    def excursion(index, peak, width):
        nonlocal runs, retries
        test = tests[index]
        edge = EDGE_SHARE * width
        # ngspice numbers its circuits from the newest one
        SESSION.command(f"setcirc {len(tests) - index}")
        SESSION.command(f"alter @v_glitch[pulse] = [ 0 {sign * peak:.6g} {GLITCH_START:g}n {edge:.6g}n "
                        f"{edge:.6g}n {width - edge:.6g}n 1u ]")
        try:
            retries += glitch_run(width, GLITCH_START + width + 2 * edge + settle)
        except SimulationError as error:
            raise SimulationError(f"{cell.name} {pin} {glitch} ({test.label}) at {corner_name}, "
                                  f"{width:g} ns, {peak:.4f} V: {error}") from None
        runs += 1
        worst = 0.0
        for name, expected in test.observed.items():
            wave = SESSION.vector(name)
            start = wave[0] / supply
            if name not in rails[index]:
                rail = round(start) if expected is None else expected
                if abs(start - rail) > 0.1:
                    raise SimulationError(f"{cell.name} {pin} {glitch} ({test.label}) at {corner_name}: "
                                          f"{name} starts at {wave[0]:.3f} V, not at rail {rail}")
                rails[index][name] = rail
            worst = max(worst, supply - wave.min() if rails[index][name] else wave.max())
        SESSION.command("destroy all")
        return worst

    def passes(index, width):
        return lambda peak: excursion(index, peak, width) <= threshold

    for index, test in enumerate(tests):
        if not passes(index, widths[-1])(0.0):
            raise SimulationError(f"{cell.name} {pin} {glitch} ({test.label}) at {corner_name}: "
                                  "an output moves with no glitch")
    best = {}
    order = list(range(len(tests)))
    guess = 0.5 * supply
    for width in reversed(widths):
        bound, worst = None, order[0]
        for index in order:
            if bound is None:
                bound = search(passes(index, width), supply, guess=guess)
            elif bound > 0.0 and not passes(index, width)(bound):
                bound = search(passes(index, width), supply, failing=bound)
                worst = index
        best[width] = guess = bound
        order = [worst] + [index for index in order if index != worst]
    for _ in tests:
        SESSION.command("setcirc 1")
        SESSION.command("remcirc")
    return ("immunity", cell.name, corner_name, pin, glitch, best, runs, retries)


# Holding resistance

def holding_cases(cell, pin):
    """Levels of an output with the input (and stored) states that hold it there."""
    cases = []
    if cell.storage is not None:
        for state in holding_states(cell):
            level = expected_outputs(cell, state)[pin]
            if level in (0, 1):
                cases.append((level, state.levels, state))
    else:
        for held in assignments([name for name in cell.inputs if name != pin]):
            level = cell.output_levels(held)[pin]
            cases += [(value, held, None) for value in ((0, 1) if level is None else (level,)) if value in (0, 1)]
    return cases


def holding(task):
    cell, corner_name, pin, settled = task
    corner = CORNERS[corner_name]
    supply = corner.supply
    cases = holding_cases(cell, pin)
    if not cases:
        raise SimulationError(f"{cell.name} {pin}: no state holds the output")

    worst = {}
    runs = 0
    loaded = False
    for level, held, state in cases:
        # A combinational cell keeps one circuit and has its inputs altered; a storage state needs its nodeset
        if state is not None or not loaded:
            if loaded:
                SESSION.release()
            lines = deck_head(corner, f"{cell.name} {pin} holding") + [cell_instance(cell)]
            lines += [f"v_{name.lower()} {node(name)} 0 {value * supply:g}" for name, value in held.items()
                      if name != pin]
            lines += [f"c_{name.lower()} {node(name)} 0 {LOAD}p" for name in cell.outputs if name != pin]
            lines.append(f"v_force {node(pin)} 0 0")
            if state is not None:
                lines += nodeset_lines({name: value for name, value in settled[state].items() if name != node(pin)})
            SESSION.load(lines, "holding")
            loaded = True
        else:
            for name, value in held.items():
                SESSION.command(f"alter v_{name.lower()} dc = {value * supply:g}")
        rail = level * supply
        direction = 1 if level == 0 else -1
        end = rail + direction * (EXCURSIONS[-1] + SWEEP_STEP / 2)
        SESSION.command(f"dc v_force {rail:g} {end:.6g} {direction * SWEEP_STEP:g}")
        runs += 1
        voltage = SESSION.vector(node(pin))
        current = SESSION.vector("v_force#branch") * (-direction)
        SESSION.command("destroy all")
        if abs(current[0]) > 1e-6:
            raise SimulationError(f"{cell.name} {pin} at {corner_name}: {current[0] * 1e6:.2f} uA at the rail "
                                  f"in state {held}, the output is not held {level}")
        excursion = np.abs(voltage - rail)
        # Large-signal resistance, excursion over current. The holding current rises ever more slowly with
        # the excursion, so a resistor of this value at a glitch's peak draws less than the cell at every
        # excursion below it, and a linear model with it never understates the glitch.
        chord = np.where(current[1:] > 0, excursion[1:] / np.where(current[1:] > 0, current[1:], 1.0), np.inf) / 1e3
        for limit in EXCURSIONS:
            value = float(chord[excursion[1:] <= limit + 1e-9].max())
            worst[(level, limit)] = max(worst.get((level, limit), 0.0), value)
    SESSION.release()
    return ("holding", cell.name, corner_name, pin, worst, runs)


# Kit reading and run plan

def read_kit(arguments):
    pdk = os.environ.get("PDK_ROOT")
    flow = os.environ.get("FLOW_HOME")
    if not pdk or not flow:
        fail("PDK_ROOT and FLOW_HOME must be set")
    paths = {"slow": arguments.slow_lib or Path(flow) / LIBERTY["slow"],
             "fast": arguments.fast_lib or Path(flow) / LIBERTY["fast"]}
    libraries = {}
    for corner_name, path in paths.items():
        if not Path(path).is_file():
            fail(f"no Liberty file {path}")
        try:
            library = read_liberty(path)
        except (ValueError, IndexError) as error:
            fail(f"{path}: {error or 'ends early'}")
        corner = CORNERS[corner_name]
        voltage = float(library.attributes["nom_voltage"])
        temperature = float(library.attributes["nom_temperature"])
        if abs(voltage - corner.supply) > 1e-6 or abs(temperature - corner.temperature) > 1e-6:
            fail(f"{path} is at {voltage:g} V and {temperature:g} C, not the {corner_name} corner's "
                 f"{corner.supply:g} V and {corner.temperature:g} C")
        thresholds = {float(library.attributes[f"slew_lower_threshold_pct_{edge}"]) for edge in ("rise", "fall")}
        if len(thresholds) != 1:
            fail(f"{path}: rising and falling lower slew thresholds differ")
        THRESHOLD[corner_name] = thresholds.pop() / 100.0
        libraries[corner_name] = library
    for needed in (NETLIST, MODELS, SPICEINIT, OSDI):
        if not (Path(pdk) / needed).exists():
            fail(f"no kit file $PDK_ROOT/{needed}")
    return libraries


def first_delay(cell_group):
    delays = [0.0]
    for pin in cell_group.children("pin"):
        for timing in pin.children("timing"):
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall") and "values" in table.complex:
                    delays.append(float(table.complex["values"][0].split(",")[0]))
    return max(delays)


def load_cells(libraries):
    global LOAD
    circuits = read_netlist(Path(os.environ["PDK_ROOT"]) / NETLIST)
    slow = {group.args[0]: group for group in libraries["slow"].children("cell")}
    fast = {group.args[0]: group for group in libraries["fast"].children("cell")}
    cells = {}
    for name, group in sorted(slow.items()):
        pins = group.children("pin")
        if not any(pin.attributes.get("direction") in ("input", "inout", "output") for pin in pins):
            continue
        if name not in fast:
            fail(f"{name} is missing from the fast Liberty")
        try:
            cell = Cell(group, circuits.get(name), NETLIST)
        except ValueError as error:
            fail(str(error))
        cell.delay = {"slow": first_delay(group), "fast": first_delay(fast[name])}
        cells[name] = cell
    smallest = min(cell.pins[pin].capacitance for cell in cells.values() for pin in cell.inputs
                   if cell.kind(pin) != "passive" and cell.pins[pin].direction == "input")
    LOAD = float(f"{smallest:.6g}")
    return cells


def needed_states(cell):
    states = set(holding_states(cell))
    for pin in cell.inputs:
        if cell.kind(pin) != "passive":
            for level in (0, 1):
                states.update(storage_states(cell, pin, level))
    return sorted(states, key=lambda state: (state.stored, state.inputs))


def weight(cell, task):
    """Rough cost of a run, to start the longest ones first."""
    if task[0] is holding:
        return len(cell.devices) * (len(holding_states(cell)) or 2 ** len(cell.inputs)) / 4
    pin, glitch = task[1][2], task[1][3]
    level = 0 if glitch == "rise" else 1
    if cell.kind(pin) == "passive":
        return 0
    if cell.storage is not None:
        return len(cell.devices) * len(storage_states(cell, pin, level))
    return len(cell.devices) * max(1, len(combinational_tests(cell, pin, level)))


def run(cells, jobs, work, widths=WIDTHS, holding_too=True):
    immunity_rows, holding_rows = {}, {}
    total = retried = 0
    # ngspice and NumPy start OpenMP threads on every core: one per worker keeps the run to --jobs cores.
    os.environ["OMP_NUM_THREADS"] = "1"
    context = multiprocessing.get_context("spawn")
    with concurrent.futures.ProcessPoolExecutor(jobs, mp_context=context, initializer=start_session,
                                                initargs=(str(work), LOAD, THRESHOLD)) as pool:

        def gather(tasks):
            futures = [pool.submit(function, task) for function, task in tasks]
            results = []
            for future in concurrent.futures.as_completed(futures):
                try:
                    results.append(future.result())
                except Exception as error:
                    print(f"characterize_noise: simulation failed: {error}", file=sys.stderr, flush=True)
                    pool.shutdown(wait=False, cancel_futures=True)
                    sys.exit(1)
                if len(results) % 100 == 0:
                    print(f"characterize_noise: {len(results)} of {len(tasks)} runs done", file=sys.stderr,
                          flush=True)
            return results

        # Preambles of the storage cells
        settled = {(cell.name, corner_name): {} for cell in cells.values() for corner_name in CORNERS}
        for _, name, corner_name, states, runs in gather(
                [(settle_states, (cell, corner_name, needed_states(cell)))
                 for cell in cells.values() if cell.storage is not None for corner_name in CORNERS]):
            settled[(name, corner_name)] = states
            total += runs

        # Immunity and holding, the longest first
        tasks = []
        for cell in cells.values():
            for corner_name in CORNERS:
                states = settled[(cell.name, corner_name)]
                if not HOLDING_ONLY:
                    tasks += [(immunity, (cell, corner_name, pin, glitch, states, widths))
                              for pin in cell.inputs for glitch in GLITCHES]
                if holding_too:
                    tasks += [(holding, (cell, corner_name, pin, states)) for pin in cell.outputs]
        tasks.sort(key=lambda task: -weight(task[1][0], task))
        for result in gather(tasks):
            if result[0] == "immunity":
                _, name, corner_name, pin, glitch, best, runs, retries = result
                immunity_rows[(corner_name, name, pin, glitch)] = best
                retried += retries
            else:
                _, name, corner_name, pin, worst, runs = result
                holding_rows[(corner_name, name, pin)] = worst
            total += runs
    return immunity_rows, holding_rows, total, retried


# Tables

def floor3(value):
    return math.floor(value * 1000 + 1e-6) / 1000


def format_resistance(value):
    return "inf" if math.isinf(value) else f"{value:.3f}"


def header_lines(table):
    lines = [
        f"# Generated by {GENERATOR}; do not edit.",
        f"# Netlists: $PDK_ROOT/{NETLIST}",
        f"# MOS models: $PDK_ROOT/{MODELS}, with the OSDI devices of",
        f"#   $PDK_ROOT/{OSDI} as $PDK_ROOT/{SPICEINIT} loads them. Simulator: ngspice.",
        f"# Cells and pins of $FLOW_HOME/{LIBERTY['slow']}: every cell with a signal pin.",
    ]
    for name, corner in CORNERS.items():
        lines.append(f"# Corner {name}: section {corner.section}, {corner.temperature:g} C, {corner.supply:g} V, "
                     f"as $FLOW_HOME/{LIBERTY[name]}.")
    threshold = f"{100 * THRESHOLD['slow']:g}%"
    if table == "immunity":
        lines += [
            "# Glitch: an ideal source at the pin adds a trapezoid to the held rail, width at half its peak, rise",
            "# and fall one fifth of the width each. Above any threshold from 15% of its peak up it has more area",
            "# than an RC glitch (instant rise, exponential decay) of the same peak and half-peak width.",
            f"# Outputs are loaded with {LOAD * 1000:.3f} fF, the smallest input capacitance of the library.",
            f"# A node fails when it moves {threshold} of the supply (slew_lower_threshold_pct) from its rail.",
            "# combinational: an output fails. States: every state of the other inputs in which the output depends",
            "#   on the pin (Boolean difference of the Liberty function). A disabled three-state output is held by",
            "#   sg13g2_sighold at the level opposite to the one the enable would drive.",
            "# clock (flop CLK, latch GATE or GATE_N, clock gate CLK): an output (Q, Q_N, GCLK) fails, which",
            "#   covers a stored value changing. States: stored 0 and 1, data loading the opposite value.",
            "# async (RESET_B, SET_B): an output fails. From the released level: stored 0 and 1, clock low and",
            "#   high, data loading the opposite value. From the asserted level (the register held in reset or set):",
            "#   clock low and high, data loading the opposite of the forced value, so a row tells whether a glitch",
            "#   releases it.",
            "# flop_data (D, SCD, SCE, clock gate GATE and SCE, bus holder SH): an output or a net of the first",
            "#   stage the pin drives (from the netlist) fails, whenever the glitch comes. States: clock low and high,",
            "#   every state of the other data pins in which the pin decides the value loaded; stored 0 and 1 for",
            "#   latches and clock gates.",
            "# passive: the pin reaches no transistor gate; peak is the supply.",
            "# Other pins are held at their rails and asynchronous pins released unless stated. A storage state is",
            "# set by a clocked preamble and held by .nodeset. peak is the lowest over the states, width by width,",
            f"# found by bisection to {RESOLUTION * 1000:g} mV and rounded down to 1 mV; the supply when a full swing",
            "# passes. Time step at most the width and 0.1 ns. A run that ngspice stops for a too small time step",
            "# is run again once with Gear integration and a tenth of the time step; a second stop fails the table.",
        ]
    else:
        lines += [
            "# An ideal source forces the output from its rail in 5 mV steps (DC sweep), in every state of the",
            "# inputs (and the stored value, through Q and Q_N) that holds the output at the level.",
            "# resistance: highest excursion over current (large-signal) at the excursions up to the row's,",
            "# highest over the states; inf where no current flows (the bus holder flips).",
        ]
    return lines


def immunity_table(cells, rows):
    lines = header_lines("immunity") + ["corner\tcell\tpin\tkind\tglitch\twidth\tpeak"]
    for corner_name in sorted(CORNERS):
        for name in sorted(cells):
            cell = cells[name]
            for pin in sorted(cell.inputs):
                for glitch in GLITCHES:
                    best = rows[(corner_name, name, pin, glitch)]
                    for width in WIDTHS:
                        lines.append(f"{corner_name}\t{name}\t{pin}\t{cell.kind(pin)}\t{glitch}\t{width:g}\t"
                                     f"{floor3(best[width]):.3f}")
    return "\n".join(lines) + "\n"


def holding_table(cells, rows):
    lines = header_lines("holding") + ["corner\tcell\tpin\tlevel\texcursion\tresistance"]
    for corner_name in sorted(CORNERS):
        for name in sorted(cells):
            for pin in sorted(cells[name].outputs):
                worst = rows[(corner_name, name, pin)]
                for level in (0, 1):
                    for limit in EXCURSIONS:
                        if (level, limit) in worst:
                            lines.append(f"{corner_name}\t{name}\t{pin}\t{('low', 'high')[level]}\t{limit:.2f}\t"
                                         f"{format_resistance(worst[(level, limit)])}")
    return "\n".join(lines) + "\n"


# Table check

def table_rows(path):
    if not path.is_file():
        fail(f"no table {path}")
    text = path.read_text().splitlines()
    if not text or text[0] != f"# Generated by {GENERATOR}; do not edit.":
        fail(f"{path} does not name its generator on its first line")
    body = [line for line in text if not line.startswith("#")]
    header, rows = body[0].split("\t"), {}
    for line in body[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}: unreadable row '{line}'")
        rows[tuple(fields[:-1])] = fields[-1]
    return rows


def check(cells, sample, folder, jobs, work):
    immunity_rows = table_rows(folder / "immunity.tsv")
    holding_rows = table_rows(folder / "holding.tsv")
    problems = []

    # Coverage of every cell and pin of the Liberty, and nothing else
    wanted = {"immunity": set(), "holding": set()}
    for corner_name in CORNERS:
        for name, cell in cells.items():
            for pin in cell.inputs:
                wanted["immunity"].update((corner_name, name, pin, cell.kind(pin), glitch, f"{width:g}")
                                          for glitch in GLITCHES for width in WIDTHS)
            for pin in cell.outputs:
                wanted["holding"].update((corner_name, name, pin, ("low", "high")[level], f"{limit:.2f}")
                                         for level in {case[0] for case in holding_cases(cell, pin)}
                                         for limit in EXCURSIONS)
    for table, rows in (("immunity", immunity_rows), ("holding", holding_rows)):
        problems += [f"{table} row missing: " + " ".join(key) for key in sorted(wanted[table] - set(rows))]
        problems += [f"{table} row unexpected: " + " ".join(key) for key in sorted(set(rows) - wanted[table])]
        for key, value in sorted(rows.items()):
            try:
                float(value)
            except ValueError:
                problems.append(f"{table} row unreadable: {' '.join(key)} {value}")

    # The sample simulated again
    chosen = {name: cells[name] for name in sample}
    fresh_immunity, fresh_holding, _, _ = run(chosen, jobs, work)
    expected = {}
    for line in immunity_table(chosen, fresh_immunity).splitlines()[len(header_lines("immunity")) + 1:]:
        fields = line.split("\t")
        expected[tuple(fields[:-1])] = fields[-1]
    for key, value in expected.items():
        old = immunity_rows.get(key)
        if old is None or abs(float(old) - float(value)) > 0.002:
            problems.append(f"immunity {' '.join(key)}: table {old}, simulated {value}")
    for line in holding_table(chosen, fresh_holding).splitlines()[len(header_lines("holding")) + 1:]:
        fields = line.split("\t")
        old = holding_rows.get(tuple(fields[:-1]))
        new = float(fields[-1])
        if old is None or not (math.isinf(new) and old == "inf" or
                               old != "inf" and abs(float(old) - new) <= 0.01 * new + 0.002):
            problems.append(f"holding {' '.join(fields[:-1])}: table {old}, simulated {fields[-1]}")
    # Between two grid widths the noise analysis reads the lower of their values, which must not stand above
    # the curve simulated there (design review R47). The sample is simulated at the grid's geometric midpoints.
    sys.path.insert(0, str(ROOT / "flow"))
    from crosstalk import Immunity
    reading = Immunity(folder / "immunity.tsv")
    between = tuple(float(f"{math.sqrt(left * right):.4g}") for left, right in zip(WIDTHS, WIDTHS[1:]))
    middle, _, _, _ = run(chosen, jobs, work, widths=between, holding_too=False)
    closest = None
    for (corner_name, name, pin, glitch), best in sorted(middle.items()):
        key = (corner_name, name, pin, glitch)
        for width, simulated in sorted(best.items()):
            read = reading.value(key, width)
            if read > floor3(simulated) + 0.002:
                problems.append(f"between grid widths: {' '.join(key)} at {width:g} ns reads {read:.3f} V, "
                                f"simulated {floor3(simulated):.3f} V")
            if closest is None or floor3(simulated) - read < closest[0]:
                closest = (floor3(simulated) - read, key, width, read, floor3(simulated))
    for problem in problems[:40]:
        print(problem)
    if problems:
        fail(f"the tables in {folder} fail on {len(problems)} rows")
    print(f"noise tables: {len(immunity_rows)} immunity and {len(holding_rows)} holding rows cover "
          f"{len(cells)} cells; {', '.join(sample)} simulated again agree")
    print(f"between grid widths ({', '.join(f'{width:g}' for width in between)} ns) the sample's curves lie at or "
          f"above the analysis's reading, closest {' '.join(closest[1])} at {closest[2]:g} ns: read "
          f"{closest[3]:.3f} V, simulated {closest[4]:.3f} V")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=6, help="parallel ngspice sessions")
    parser.add_argument("--cells", nargs="+", help="only these cells (tables then go to --output)")
    parser.add_argument("--output", type=Path, default=OUTPUT, help="folder of the two tables")
    parser.add_argument("--work", type=Path, help="scratch folder for decks, outside the repository")
    parser.add_argument("--slow-lib", type=Path, help="slow corner Liberty")
    parser.add_argument("--fast-lib", type=Path, help="fast corner Liberty")
    parser.add_argument("--holding-only", action="store_true",
                        help="simulate the holding resistance alone and leave immunity.tsv as it is")
    parser.add_argument("--check", action="store_true",
                        help="check the tables' coverage and simulate the sample cells (or --cells) again")
    arguments = parser.parse_args()
    if not 1 <= arguments.jobs <= 8:
        fail("--jobs must be 1 to 8")

    libraries = read_kit(arguments)
    every = load_cells(libraries)
    unknown = sorted(set(arguments.cells or ()) - set(every))
    if unknown:
        fail("no such cell with signal pins in the Liberty: " + ", ".join(unknown))
    if arguments.cells and not arguments.check and arguments.output.resolve() == OUTPUT.resolve():
        fail("a run of some cells writes its tables elsewhere: give --output")
    if arguments.work is None:
        with tempfile.TemporaryDirectory(prefix="noise-") as folder:
            execute(arguments, every, Path(folder))
    else:
        work = arguments.work.resolve()
        if work == ROOT or ROOT in work.parents:
            fail("the scratch folder must be outside the repository")
        try:
            work.mkdir(parents=True, exist_ok=True)
        except OSError as error:
            fail(f"no scratch folder: {error}")
        execute(arguments, every, work)


def execute(arguments, every, work):
    started = time.time()
    if arguments.check:
        check(every, arguments.cells or SAMPLE, arguments.output, arguments.jobs, work)
        return
    cells = {name: every[name] for name in arguments.cells} if arguments.cells else every
    global HOLDING_ONLY
    HOLDING_ONLY = arguments.holding_only
    if HOLDING_ONLY and not (arguments.output / "immunity.tsv").exists():
        fail(f"--holding-only keeps {arguments.output / 'immunity.tsv'}, which is missing")
    immunity_rows, holding_rows, total, retried = run(cells, arguments.jobs, work)
    arguments.output.mkdir(parents=True, exist_ok=True)
    if not HOLDING_ONLY:
        (arguments.output / "immunity.tsv").write_text(immunity_table(cells, immunity_rows))
    (arguments.output / "holding.tsv").write_text(holding_table(cells, holding_rows))
    print(f"{len(cells)} cells, {total} simulations ({retried} run again with Gear integration), "
          f"{time.time() - started:.0f} s")

if __name__ == "__main__":
    main()
