#!/usr/bin/env python3
"""The bound that needs each buffer class of a final layout, from the cells that flow/buffer_causes.tcl wrote."""
import argparse
import bisect
import csv
import math
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, sys.path[0])
from recount import classify  # noqa: E402

REPEATER_CLASSES = ["bus segment repeaters", "long-run buffers", "SRAM input buffers", "hold buffers",
                    "noise buffers", "reset tree buffers", "setup repeaters", "fanout and load repeaters"]

# Causes in the order that they are judged, first match wins
# The slow corner's hold under the bound is no check of the project's, only the crosstalk repair's aim.
CAUSES = ["fanout", "capacitance", "slew", "setup", "hold", "setup under the bound", "hold under the bound",
          "slow hold under the bound", "noise", "long run", "SRAM pin", "none"]
HEADINGS = {"capacitance": "cap", "setup under the bound": "setup,b", "hold under the bound": "hold,b",
            "slow hold under the bound": "slowhold,b"}

# Wire resistance and capacitance per um of the platform's signal estimate, in kohm and pF
WIRE_R = 2.07259e-3
WIRE_C = 1.73072e-4


def fail(message):
    sys.exit(f"buffer_causes: FAIL, {message}")


# Liberty
def liberty_groups(path):
    """Cells with their pins' capacitance, limits and timing tables"""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    cells = {}
    tokens = re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;", text)
    stack = []
    defaults = {}
    for token in tokens:
        if token.group(1):
            kind, name = token.group(1), token.group(2).strip().strip('"')
            group = {"kind": kind, "name": name, "attributes": {}, "children": []}
            if stack:
                stack[-1]["children"].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            group = stack.pop()
            if group["kind"] == "cell":
                cells[group["name"]] = group
        elif token.group(3) and stack:
            stack[-1]["attributes"][token.group(3)] = token.group(4).strip().strip('"')
            if len(stack) == 1:
                defaults[token.group(3)] = token.group(4).strip().strip('"')
        elif token.group(5) and stack:
            stack[-1]["attributes"][token.group(5)] = token.group(6)
    return cells, defaults


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text.replace('"', " "))]


class Table:
    def __init__(self, group):
        self.slews = numbers(group["attributes"].get("index_1", "0"))
        self.loads = numbers(group["attributes"].get("index_2", "0"))
        values = numbers(group["attributes"].get("values", "0"))
        width = len(self.loads)
        self.values = [values[row * width:(row + 1) * width] for row in range(len(self.slews))]

    def __call__(self, slew, load):
        def bracket(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            index = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
            return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])
        row, next_row, row_share = bracket(self.slews, slew)
        column, next_column, column_share = bracket(self.loads, load)
        low = self.values[row][column] + (self.values[row][next_column] - self.values[row][column]) * column_share
        high = (self.values[next_row][column] +
                (self.values[next_row][next_column] - self.values[next_row][column]) * column_share)
        return low + (high - low) * row_share


class Library:
    def __init__(self, paths):
        self.input_cap = {}
        self.max_cap = {}
        self.max_slew = {}
        self.delay = defaultdict(list)
        self.transition = defaultdict(list)
        self.default_max_cap = None
        self.default_max_slew = None
        self.default_fanout = None
        for path in paths:
            cells, defaults = liberty_groups(path)
            if self.default_max_cap is None:
                self.default_max_cap = float(defaults.get("default_max_capacitance", "nan"))
                self.default_max_slew = float(defaults.get("default_max_transition", "nan"))
                self.default_fanout = float(defaults.get("default_max_fanout", "nan"))
            for cell, group in cells.items():
                for pin in self.pins(group):
                    key = f"{cell}/{pin['name']}"
                    attributes = pin["attributes"]
                    if attributes.get("direction") == "input" and "capacitance" in attributes:
                        self.input_cap[key] = float(attributes["capacitance"])
                    if "max_capacitance" in attributes:
                        self.max_cap[key] = float(attributes["max_capacitance"])
                    if "max_transition" in attributes:
                        self.max_slew[key] = float(attributes["max_transition"])
                    for timing in pin["children"]:
                        if timing["kind"] != "timing":
                            continue
                        for table in timing["children"]:
                            if table["kind"] in ("cell_rise", "cell_fall"):
                                self.delay[key].append(Table(table))
                            elif table["kind"] in ("rise_transition", "fall_transition"):
                                self.transition[key].append(Table(table))
        if not self.delay:
            fail("no timing tables in the Liberty files given")

    @staticmethod
    def pins(group):
        for child in group["children"]:
            if child["kind"] == "pin":
                yield child
            elif child["kind"] == "bus":
                yield from (pin for pin in child["children"] if pin["kind"] == "pin")

    def worst(self, tables, key, slew, load):
        if key not in tables:
            return None
        return max(table(slew, load) for table in tables[key])


def holding_resistance(path, excursion=0.35):
    holding = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or len(fields) < 6 or fields[0] != "slow":
                continue
            try:
                row, resistance = float(fields[4]), float(fields[5])
            except ValueError:
                continue
            if abs(row - excursion) > 1e-6:
                continue
            key = f"{fields[1]}/{fields[2]}"
            holding[key] = max(holding.get(key, 0.0), resistance)
    if not holding:
        fail(f"{path} gives no slow-corner resistance at {excursion} V")
    return holding


def read_dump(path):
    with open(path) as handle:
        rows = {row["name"]: row for row in csv.DictReader(handle, delimiter="\t")}
    if not rows:
        fail(f"{path} holds no cells")
    return rows


def value(row, field):
    try:
        return float(row[field])
    except (KeyError, ValueError):
        return math.nan



def delay(library, row, master, output_cap=None):
    cap = value(row, "output_cap") if output_cap is None else output_cap
    return library.worst(library.delay, f"{master}/X", value(row, "input_slew"), cap) or 0.0


def judge(row, views, slow, holding, settings, worst=None):
    """Every bound that the cell's removal alone would break, as a set, with the least slack that it would
    leave in each view kept in worst"""
    worst = {} if worst is None else worst
    name = row["name"]
    master = row["master"]
    driver_master = row["driver_master"]
    driver = "sg13g2_buf_4/X" if driver_master == "port" else f"{driver_master}/{row['driver_pin']}"
    input_cap = value(row, "input_cap")
    output_cap = value(row, "output_cap")
    merged_cap = input_cap - slow.input_cap.get(f"{master}/A", 0.0) + output_cap
    merged_loads = int(row["input_loads"]) - 1 + int(row["output_loads"])
    broken = set()

    if merged_loads > settings.max_fanout:
        broken.add("fanout")
    if merged_cap > slow.max_cap.get(driver, slow.default_max_cap):
        broken.add("capacitance")
    slew = slow.worst(slow.transition, driver, value(row, "driver_input_slew"), merged_cap)
    if slew is not None and slew > slow.max_slew.get(driver, slow.default_max_slew):
        broken.add("slew")

    # Setup after removal: the paths through the cell gain its delay back and lose the driver's added delay
    # and the joined wire's RC, the driver's other loads lose the latter two
    wire_loss = WIRE_R * WIRE_C * value(row, "input_wire") * value(row, "output_wire")
    for cause, rows, library in views["setup"]:
        other = rows.get(name)
        if other is None:
            fail(f"{name} is in the first dump but not in every view")
        before = library.worst(library.delay, driver, value(other, "driver_input_slew"), value(other, "input_cap"))
        merged = value(other, "input_cap") - library.input_cap.get(f"{master}/A", 0.0) + value(other, "output_cap")
        after = library.worst(library.delay, driver, value(other, "driver_input_slew"), merged)
        driver_loss = (after - before) if before is not None and after is not None else 0.0
        through = value(other, "slack_max") + delay(library, other, master)
        others = value(other, "driver_slack_max")
        others = others if others < value(other, "slack_max") - 0.001 else math.inf
        slack = min(through, others) - driver_loss - wire_loss
        worst[cause] = min(worst.get(cause, math.inf), slack)
        if slack < settings.setup_need:
            broken.add(cause)

    # Hold after removal: the paths through the cell lose its delay
    for cause, rows, library in views["hold"]:
        other = rows.get(name)
        if other is None:
            fail(f"{name} is in the first dump but not in every view")
        slack = value(other, "slack_min") - delay(library, other, master)
        worst[cause] = min(worst.get(cause, math.inf), slack)
        if slack < settings.hold_need:
            broken.add(cause)

    if driver in holding and holding[driver] * merged_cap >= settings.noise_time_constant:
        broken.add("noise")
    if value(row, "merged_span") > settings.bus_segment_length:
        broken.add("long run")
    if classify(name) == "SRAM input buffers":
        broken.add("SRAM pin")
    return broken


def hold_chains(rows, hold_views, settings):
    """Hold cells that each hold view needs, chain by chain: a chain of hold cells, each driving the next,
    can give up as many of its cells as the slack at its ends covers, the longest delays kept"""
    cells = {name: row for name, row in rows.items() if classify(name) == "hold buffers"}
    children = defaultdict(list)
    for name, row in cells.items():
        if row["driver"] in cells:
            children[row["driver"]].append(name)
    roots = [name for name, row in cells.items() if row["driver"] not in cells]
    needed = defaultdict(dict)
    for root in roots:
        paths = []
        pending = [[root]]
        while pending:
            path = pending.pop()
            below = children.get(path[-1], [])
            if not below:
                paths.append(path)
            pending.extend(path + [child] for child in below)
        members = {name for path in paths for name in path}
        for cause, view, library in hold_views:
            keep = set()
            for path in paths:
                if any(view.get(name) is None for name in path):
                    fail(f"a hold chain from {root} is not in every view")
                delays = sorted(((delay(library, view[name], view[name]["master"]), name) for name in path),
                                reverse=True)
                shortfall = sum(own for own, _ in delays) - (value(view[path[-1]], "slack_min") - settings.hold_need)
                for own, name in delays:
                    if shortfall <= 0:
                        break
                    keep.add(name)
                    shortfall -= own
            for name in members:
                needed[name][cause] = name in keep
    return needed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow-lib", action="append", required=True)
    parser.add_argument("--fast-lib", action="append", required=True)
    parser.add_argument("--holding", default="flow/noise/holding.tsv")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for the areas")
    parser.add_argument("--setup", action="append", required=True, metavar="DUMP",
                        help="a mode's cells at the slow corner, plain; the first gives the loads and limits")
    parser.add_argument("--setup-bound", action="append", default=[], metavar="DUMP",
                        help="a mode's cells at the slow corner under the crosstalk bound")
    parser.add_argument("--hold", action="append", default=[], metavar="DUMP", help="at the fast corner, plain")
    parser.add_argument("--hold-bound", action="append", default=[], metavar="DUMP",
                        help="at the fast corner under the bound")
    parser.add_argument("--max-fanout", type=float, default=8)
    parser.add_argument("--setup-need", type=float, default=0.0, help="slack that removal may leave, ns")
    parser.add_argument("--hold-need", type=float, default=0.0)
    parser.add_argument("--noise-time-constant", type=float, default=0.12)
    parser.add_argument("--bus-segment-length", type=float, default=400.0)
    parser.add_argument("--cells", help="write each cell's causes here")
    settings = parser.parse_args()

    from recount import cell_areas
    areas = cell_areas(settings.lef)
    slow = Library(settings.slow_lib)
    fast = Library(settings.fast_lib)
    holding = holding_resistance(settings.holding)
    plain_setup = [read_dump(path) for path in settings.setup]
    views = {
        "setup": [("setup", rows, slow) for rows in plain_setup] +
                 [("setup under the bound", read_dump(path), slow) for path in settings.setup_bound],
        # The plain slow dumps give the sign-off's hold at the slow corner as well
        "hold": [("hold", rows, slow) for rows in plain_setup] +
                [("hold", read_dump(path), fast) for path in settings.hold] +
                [("hold under the bound", read_dump(path), fast) for path in settings.hold_bound] +
                [("slow hold under the bound", read_dump(path), slow) for path in settings.setup_bound],
    }
    base = plain_setup[0]
    chains = hold_chains(base, views["hold"], settings)

    first = defaultdict(Counter)
    every = defaultdict(Counter)
    area = defaultdict(Counter)
    inverters = Counter()
    least = defaultdict(dict)
    listing = open(settings.cells, "w") if settings.cells else None
    for name, row in base.items():
        kind = classify(name)
        if kind not in REPEATER_CLASSES:
            continue
        worst = {}
        broken = judge(row, views, slow, holding, settings, worst)
        for cause, slack in worst.items():
            least[kind][cause] = min(least[kind].get(cause, math.inf), slack)
        if name in chains:
            broken -= {"hold", "hold under the bound", "slow hold under the bound"}
            broken |= {cause for cause, needed in chains[name].items() if needed}
        cause = next(cause for cause in CAUSES if cause in broken or cause == "none")
        first[kind][cause] += 1
        area[kind][cause] += areas.get(row["master"], 0.0)
        if cause == "none" and row["master"].startswith("sg13g2_inv"):
            inverters[kind] += 1
        for item in broken:
            every[kind][item] += 1
        if listing:
            listing.write(f"{name}\t{kind}\t{row['master']}\t{cause}\t{','.join(sorted(broken))}\n")
    if listing:
        listing.close()

    columns = [cause for cause in CAUSES if any(first[kind][cause] for kind in REPEATER_CLASSES)]
    print("First bound that each cell's removal alone would break (cells)")
    print(f"{'class':26} {'cells':>6}" + "".join(f" {HEADINGS.get(cause, cause):>10}" for cause in columns))
    totals = Counter()
    for kind in REPEATER_CLASSES:
        cells = sum(first[kind].values())
        totals.update(first[kind])
        print(f"{kind:26} {cells:6d}" + "".join(f" {first[kind][cause]:10d}" for cause in columns))
    print(f"{'total':26} {sum(totals.values()):6d}" + "".join(f" {totals[cause]:10d}" for cause in columns))
    print()
    print("Cells that no bound needs: area in um2, and the inverters among them, which go only in pairs")
    for kind in REPEATER_CLASSES:
        print(f"{kind:28} {area[kind]['none']:10.0f} of {sum(area[kind].values()):10.0f}"
              f" {inverters[kind]:7d} inverters")
    print()
    print("Least slack that one cell's removal would leave, ns (hold cells one by one, not by chain)")
    slack_columns = ["setup", "setup under the bound", "hold", "hold under the bound", "slow hold under the bound"]
    print(f"{'class':26} {'':6}" + "".join(f" {HEADINGS.get(cause, cause):>10}" for cause in slack_columns))
    for kind in REPEATER_CLASSES:
        print(f"{kind:26} {'':6}" + "".join(f" {least[kind].get(cause, math.nan):+10.3f}" for cause in slack_columns))
    print()
    print("Every bound that removal would break (a cell counts under each)")
    every_columns = [cause for cause in CAUSES[:-1] if any(every[kind][cause] for kind in REPEATER_CLASSES)]
    print(f"{'class':26} {'':6}" + "".join(f" {HEADINGS.get(cause, cause):>10}" for cause in every_columns))
    for kind in REPEATER_CLASSES:
        print(f"{kind:26} {'':6}" + "".join(f" {every[kind][cause]:10d}" for cause in every_columns))


if __name__ == "__main__":
    main()
