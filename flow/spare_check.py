#!/usr/bin/env python3
"""Spare modules of a layout: count against the placement grid, tied inputs, open outputs, fixed places and reach
to every register."""

import argparse
import math
import re
import sys
from collections import defaultdict


def tcl_setting(text, name):
    match = re.search(r"^set %s (\{[^}]*\}|\S+)" % name, text, re.M)
    if not match:
        raise ValueError(f"{name} is not set")
    return match.group(1).strip("{}").split()


def lef_cells(paths):
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        text = open(path).read()
        for site, body in re.findall(r"^SITE\s+(\S+)\n(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[site] = (float(size.group(1)), float(size.group(2)))
        for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                directions[macro][pin] = direction.group(1) if direction else "INPUT"
    return sizes, directions


def sequential_cells(liberty):
    text = open(liberty).read()
    names = set()
    parts = re.split(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
    for name, body in zip(parts[1::2], parts[2::2]):
        if re.search(r"\n\s*(ff|latch|ff_bank)\s*\(", body):
            names.add(name)
    return names


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise ValueError(f"{path} has no DIEAREA")
    die = tuple(int(value) / units for value in die.groups())
    rows = [(int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;",
                                               text, re.M)]
    if len(rows) != len(re.findall(r"^ROW ", text, re.M)) or not rows:
        raise ValueError(f"{path} has rows that cannot be read, or none")
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        components[match.group(1)] = (match.group(2),) + (
            (place.group(1), int(place.group(2)) / units, int(place.group(3)) / units) if place else (None, 0.0, 0.0))
    pins = {}
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no NETS section")
    for entry in re.split(r"\n(?=\s*- )", "\n" + section.group(1)):
        head = re.match(r"\s*- (\S+)(.*?)(?:\+|;)", entry, re.S)
        if not head:
            continue
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head.group(2)):
            if instance.startswith("spare_") or instance == "PIN":
                pins[(instance, pin)] = head.group(1)
    return components, pins, die, rows


def grid_points(settings, site_size, die, rows):
    """Points of the placement script's grid that take a module: the core is the die less the margin on whole
    sites and rows, cut into spare_pitch squares, and a point needs a row close by that is wide enough."""
    margin = float(tcl_setting(settings, "die_margin")[0])
    pitch = float(tcl_setting(settings, "spare_pitch")[0])
    half_width = float(tcl_setting(settings, "spare_row_width")[0]) / 2
    offset = float(tcl_setting(settings, "spare_row_offset")[0])
    margin_x = math.ceil(margin / site_size[0]) * site_size[0]
    margin_y = math.ceil(margin / site_size[1]) * site_size[1]
    left, bottom, right, top = die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y
    columns = math.ceil(round((right - left) / pitch, 6))
    lines = math.ceil(round((top - bottom) / pitch, 6))
    step_x, step_y = (right - left) / columns, (top - bottom) / lines
    points = []
    for line in range(lines):
        for column in range(columns):
            x, y = left + (column + 0.5) * step_x, bottom + (line + 0.5) * step_y
            if any(x - half_width >= x0 - 1e-6 and x + half_width <= x1 + 1e-6 and abs(y - y0) <= offset + 1e-6
                   for x0, y0, x1 in rows):
                points.append((x, y))
    return points, columns, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout_def")
    parser.add_argument("--placed", help="placed DEF whose modules the layout must keep")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--report")
    parser.add_argument("--used", help="file of the spare cells that a change took, one a line")
    args = parser.parse_args()

    settings = open(args.settings).read()
    module_cells = tcl_setting(settings, "spare_module")
    kinds = defaultdict(list)
    for kind, master in zip(module_cells[0::2], module_cells[1::2]):
        kinds[kind].append(master)
    tie_masters = set(tcl_setting(settings, "spare_tie_low") + tcl_setting(settings, "spare_tie_high"))
    reach = float(tcl_setting(settings, "spare_reach")[0])
    drift = float(tcl_setting(settings, "spare_margin")[0])
    sizes, directions = lef_cells(args.lef)
    registers = sequential_cells(args.liberty)
    components, pins, die, rows = read_def(args.layout_def)
    used = set()
    if args.used:
        used = {line.strip() for line in open(args.used) if line.strip()}
    site = tcl_setting(settings, "site")[0]
    if site not in sizes:
        raise ValueError(f"the LEF files give no size for the site {site}")
    points, columns, lines = grid_points(settings, sizes[site], die, rows)

    faults = []
    modules = defaultdict(list)
    for name, (master, status, x, y) in components.items():
        match = re.match(r"spare_(\d+)_", name)
        if match:
            modules[int(match.group(1))].append(name)
    if not modules:
        faults.append("no spare modules")
    for name in sorted(used):
        if name not in components or not name.startswith("spare_"):
            faults.append(f"{name}, listed as used, is no spare cell of the layout")
        elif components[name][0] in tie_masters:
            faults.append(f"{name}, listed as used, is a tie cell")

    def center(name):
        master, status, x, y = components[name]
        width, height = sizes[master]
        return x + width / 2, y + height / 2

    centers = {}
    module_centers = {}
    for module, names in sorted(modules.items()):
        prefix = f"spare_{module}_"
        for kind, masters in kinds.items():
            for index, master in enumerate(masters):
                name = f"{prefix}{kind}_{index}"
                if name not in components:
                    faults.append(f"{name} is missing")
                elif components[name][0] != master:
                    faults.append(f"{name} is a {components[name][0]}, not a {master}")
        for name in names:
            master, status, x, y = components[name]
            if status != "FIXED":
                faults.append(f"{name} is {status}, not FIXED")
            if master in tie_masters or name in used:
                continue
            for pin, direction in directions[master].items():
                net = pins.get((name, pin))
                if direction == "INPUT":
                    tie = net and net.startswith(prefix) and [
                        instance for (instance, _), other in pins.items()
                        if other == net and components.get(instance, ("",))[0] in tie_masters]
                    if not tie:
                        faults.append(f"{name}/{pin} is not tied within its module ({net})")
                elif net is not None:
                    faults.append(f"{name}/{pin} is not open: on {net}")
        places = [center(name) for name in names]
        module_centers[module] = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
        # A module that a change has drawn on no longer counts for the reach of registers
        if any(name in used for name in names):
            continue
        centers[module] = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))

    # Modules against the grid: every point that takes one has its module, and the numbers run without a gap
    if not points:
        faults.append("the placement grid gives no point for a module")
    unmatched = [point for point in points
                 if min((math.hypot(point[0] - cx, point[1] - cy) for cx, cy in module_centers.values()),
                        default=math.inf) > drift]
    for x, y in unmatched[:10]:
        faults.append(f"no module within {drift} um of the grid point ({x:.1f}, {y:.1f})")
    if unmatched:
        faults.append(f"{len(unmatched)} of the grid's {len(points)} modules are missing")
    gaps = sorted(set(range(max(modules, default=-1) + 1)) - set(modules))
    if gaps:
        faults.append(f"module numbers skip {', '.join(f'spare_{number}' for number in gaps[:10])}")

    if args.placed:
        placed = read_def(args.placed)[0]
        expected = {name for name in placed if name.startswith("spare_")}
        found = {name for name in components if name.startswith("spare_")}
        for name in sorted(expected - found)[:10]:
            faults.append(f"{name} of the placed layout is gone")
        if expected - found:
            faults.append(f"{len(expected - found)} spare cells of the placed layout are gone")
        for name in sorted(expected & found):
            if placed[name][1:] != components[name][1:] or placed[name][0] != components[name][0]:
                faults.append(f"{name} moved or changed since placement")

    # A register beyond every untouched module but within reach of one that a change drew on is a stated
    # exception: that module still holds the cells the change left, and the report counts such registers.
    farthest, far_register, beyond = 0.0, None, 0
    register_count = 0
    leaning = defaultdict(int)
    for name, (master, status, x, y) in components.items():
        if master not in registers or (name.startswith("spare_") and name not in used):
            continue
        register_count += 1
        px, py = center(name)
        distance = min((math.hypot(px - cx, py - cy) for cx, cy in centers.values()), default=math.inf)
        if distance > reach:
            drawn = {module: math.hypot(px - cx, py - cy) for module, (cx, cy) in module_centers.items()
                     if module not in centers}
            nearest = min(drawn, key=drawn.get, default=None)
            if nearest is not None and drawn[nearest] <= reach:
                leaning[nearest] += 1
                continue
        if distance > farthest:
            farthest, far_register = distance, name
        if distance > reach:
            beyond += 1
    if not register_count:
        faults.append("no registers found")
    if beyond:
        faults.append(f"{beyond} registers lie further than {reach} um from a spare module, {far_register} at {farthest:.1f} um")

    cells = sum(len(names) for names in modules.values())
    report = [f"spares: {len(modules)} modules, {cells} cells in {args.layout_def}",
              f"spares: grid of {columns} by {lines} points, {len(points)} of them on rows that take a module, "
              f"{len(points) - len(unmatched)} with their module; {len(modules) - len(points) + len(unmatched)} "
              f"modules more for registers the grid leaves too far",
              f"spares: {register_count} registers, farthest {far_register} at {farthest:.1f} um from a module centre (reach {reach} um)"
              + (f", {sum(leaning.values())} more as exceptions below" if leaning else "")]
    if used:
        report.append(f"spares: {len(used)} cells used by changes, {len(modules) - len(centers)} modules drawn on: "
                      + ", ".join(sorted(used)))
        left = defaultdict(int)
        for names in modules.values():
            for name in names:
                kind = re.match(r"spare_\d+_([a-z0-9]+)_\d+$", name)
                if kind and name not in used and components[name][0] not in tie_masters:
                    left[kind.group(1)] += 1
        report.append("spares: left unused, " + ", ".join(f"{count} {kind}" for kind, count in sorted(left.items())))
        for module, count in sorted(leaning.items()):
            report.append(f"spares: exception, {count} registers are within reach only of spare_{module}, which a "
                          f"change drew on and which keeps "
                          f"{sum(name not in used and components[name][0] not in tie_masters for name in modules[module])} "
                          f"unused gates and flops")
    report += [f"spares: {fault}" for fault in faults[:20]]
    report.append(f"spares: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    print("\n".join(report))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
