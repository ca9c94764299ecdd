#!/usr/bin/env python3
"""Masks that an ECO changed, from the base's GDS and the ECO's XORed layer by layer."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


# Masks that a metal-only change may alter, each with every purpose that the kit's table gives it
METAL_MASKS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def layer_table(path):
    """(layer, datatype) to mask name"""
    table = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        match = re.match(r"(\d+)/(\d+)", source)
        if not match or "." not in name:
            continue
        table[(int(match.group(1)), int(match.group(2)))] = name.split(".")[0]
    missing = [mask for mask in METAL_MASKS if mask not in table.values()]
    if missing:
        sys.exit(f"mask_check: {path} lacks {', '.join(missing)}")
    return table


def top_cell(layout, name, path):
    cell = layout.cell(name) if name else layout.top_cell()
    if cell is None:
        sys.exit(f"mask_check: {path} has no cell {name}")
    return cell


parser = argparse.ArgumentParser()
parser.add_argument("--layers", required=True, help="the kit's KLayout layer table (.lyp)")
parser.add_argument("--top", default=None)
parser.add_argument("--report", required=True)
parser.add_argument("--threads", type=int, default=1)
parser.add_argument("base")
parser.add_argument("eco")
options = parser.parse_args()

# A metal-only change may alter the metal and via masks alone. Any other layer that differs fails, as does one
# that the kit's table lacks. The table lists front-end masks such as PLDD after Metal1, so its order is no guide.
table = layer_table(options.layers)
layouts = []
for path in (options.base, options.eco):
    layout = db.Layout()
    layout.read(path)
    layouts.append((layout, top_cell(layout, options.top, path)))

keys = set()
for layout, _ in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

store = db.DeepShapeStore()
store.threads = options.threads
lines = []
faults = []
changed = []
for layer, datatype in sorted(keys):
    regions = []
    for layout, cell in layouts:
        index = layout.find_layer(layer, datatype)
        regions.append(db.Region() if index is None else db.Region(cell.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    if difference.is_empty():
        continue
    mask = table.get((layer, datatype))
    area = difference.area() / 1e6
    label = f"{mask or 'unknown'} {layer}/{datatype}"
    lines.append(f"mask_check: {label} differs, {difference.count()} polygons, {area:.2f} um2")
    if mask is None:
        faults.append(f"{label} is not in the kit's layer table")
    elif mask not in METAL_MASKS:
        faults.append(f"{label} is not a metal or via mask")
    elif mask not in changed:
        changed.append(mask)

lines.append(f"mask_check: {len(changed)} masks changed: {', '.join(changed) or 'none'}")
for fault in faults:
    lines.append(f"mask_check: FAIL, {fault}")
lines.append("mask_check: " + ("FAIL" if faults else "pass, only metal and via masks changed"))
with open(options.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
