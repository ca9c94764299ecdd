#!/usr/bin/env python3
"""Cuts the obstructions of an abstract LEF back from the pins, by each layer's minimum spacing."""

import argparse
import re
import sys

UNITS = 1000


def fail(message):
    sys.exit(f"pin_access: {message}")


def dbu(text):
    return round(float(text) * UNITS)


def microns(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


def layer_spacing(path):
    """Smallest spacing of every routing layer, from SPACING and SPACINGTABLE."""
    spacing = {}
    text = open(path).read()
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
        if not re.search(r"\bTYPE\s+ROUTING\b", body):
            continue
        values = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)]
        table = re.search(r"\bSPACINGTABLE\s+PARALLELRUNLENGTH\s+[\d.\s]+?((?:WIDTH\s+[\d.\s]+)+);", body)
        if table:
            for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(1)):
                values += [float(value) for value in row.split()[1:]]
        if not values:
            fail(f"layer {name} in {path} has no spacing")
        spacing[name] = dbu(min(values))
    if not spacing:
        fail(f"no routing layers in {path}")
    return spacing


def subtract(areas, cuts):
    """Rectangles covering the areas less the cuts, merged across columns that agree."""
    edges = sorted({x for x0, _, x1, _ in areas + cuts for x in (x0, x1)})
    columns = []
    for left, right in zip(edges, edges[1:]):
        spans = []
        for y0, y1 in sorted((y0, y1) for x0, y0, x1, y1 in areas if x0 <= left and right <= x1):
            if spans and y0 <= spans[-1][1]:
                spans[-1] = (spans[-1][0], max(spans[-1][1], y1))
            else:
                spans.append((y0, y1))
        for x0, y0, x1, y1 in cuts:
            if x0 <= left and right <= x1:
                spans = [piece for low, high in spans
                         for piece in ((low, min(high, y0)), (max(low, y1), high)) if piece[0] < piece[1]]
        columns.append((left, right, sorted(spans)))

    rectangles = []
    start = 0
    for index in range(1, len(columns) + 1):
        if index < len(columns) and columns[index][2] == columns[start][2] and columns[index][0] == columns[index - 1][1]:
            continue
        left, right = columns[start][0], columns[index - 1][1]
        rectangles += [(left, low, right, high) for low, high in columns[start][2]]
        start = index
    return rectangles


def transpose(shapes):
    return [(y0, x0, y1, x1) for x0, y0, x1, y1 in shapes]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--output", required=True)
    parser.add_argument("abstract", help="abstract LEF with the obstructions over the whole outline")
    options = parser.parse_args()

    spacing = layer_spacing(options.tech)
    text = open(options.abstract).read()
    macros = re.findall(r"^MACRO\s+(\S+)\s*$", text, re.M)
    if len(macros) != 1:
        fail(f"{options.abstract} holds {len(macros)} macros")
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    if not units or int(units.group(1)) != UNITS:
        fail(f"{options.abstract} is not in {UNITS} units a micron")

    # Pin shapes by layer
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        if re.search(r"\b(POLYGON|VIA)\b", body):
            fail(f"pin {name} has a polygon or a via, which is not handled")
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.setdefault(layer, []).append(tuple(dbu(value) for value in words[1:5]))

    # Obstructions by layer
    found = re.search(r"^([ \t]*)OBS[ \t]*$(.*?)^[ \t]*END[ \t]*$", text, re.S | re.M)
    if not found:
        fail(f"{options.abstract} has no obstructions")
    indent = found.group(1)
    obstructions = {}
    layer = None
    for line in found.group(2).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            obstructions[layer] = []
        elif words[:1] == ["RECT"]:
            obstructions[layer].append(tuple(dbu(value) for value in words[1:5]))
        elif words:
            fail(f"unexpected obstruction line: {line.strip()}")

    # Each pin shape bloated by its layer's spacing is cut from that layer's obstruction
    lines = [f"{indent}OBS"]
    for layer, areas in obstructions.items():
        if layer not in spacing:
            fail(f"obstruction layer {layer} is no routing layer of {options.tech}")
        gap = spacing[layer]
        cuts = [(x0 - gap, y0 - gap, x1 + gap, y1 + gap) for x0, y0, x1, y1 in pins.get(layer, [])]
        # Columns suit the upright straps, and rows the pins along an edge. The shorter list is kept.
        by_rows = transpose(subtract(transpose(areas), transpose(cuts)))
        rectangles = min(subtract(areas, cuts), by_rows, key=len)
        print(f"pin_access: {layer}: {len(cuts)} pin shapes cut back by {microns(gap)} um, "
              f"{len(areas)} obstruction rectangles become {len(rectangles)}")
        lines.append(f"{indent}  LAYER {layer} ;")
        lines += [f"{indent}   RECT  {' '.join(microns(value) for value in rectangle)} ;" for rectangle in rectangles]
    lines.append(f"{indent}END")

    header, _, rest = (text[:found.start()] + "\n".join(lines) + text[found.end():]).partition("\n")
    with open(options.output, "w") as output:
        output.write(f"{header}\n# Obstructions cut back from the pins by flow/pin_access.py\n{rest}")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        fail(error)
