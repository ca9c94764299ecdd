#!/usr/bin/env python3
"""Coverage of Metal1 to Metal5, drawn and fill merged, in every 800 um density window of a GDS.

Run by KLayout's Python. The windows step by 400 um from the layout's lower left corner, with one more row and
column against the upper and right edges where the steps fall short of them, as the kit's density deck places
them.
"""
import argparse
import multiprocessing
import sys

import klayout.db as db

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILL_DATATYPE = 22


def starts(low, high, size, step):
    values = []
    position = low
    while position + size <= high + 1e-6:
        values.append(position)
        position += step
    if not values or values[-1] + size < high - 1e-6:
        values.append(max(low, high - size))
    return values


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("--size", type=float, default=800.0)
parser.add_argument("--step", type=float, default=400.0)
parser.add_argument("--minimum", type=float, default=25.0, help="least coverage of a window, in %")
parser.add_argument("--margin", type=float, default=0.3, help="windows under minimum + margin are listed as low")
parser.add_argument("--report", required=True, help="every window's coverage")
parser.add_argument("--low", help="windows under minimum + margin, for the mending pass")
parser.add_argument("--check", action="store_true", help="exit 1 if a window lies under the minimum")
parser.add_argument("--layers", nargs="+", default=list(LAYERS), choices=list(LAYERS))
parser.add_argument("--jobs", type=int, default=1, help="layers measured side by side")
options = parser.parse_args()

layout = db.Layout()
layout.read(options.gds)
top = layout.top_cell()
bounds = top.dbbox()
x_starts = starts(bounds.left, bounds.right, options.size, options.step)
y_starts = starts(bounds.bottom, bounds.top, options.size, options.step)

# The windows overlap, so each layer is measured once in the pieces that their edges cut, and a window's
# coverage is the sum of its pieces. Each piece reads only the shapes that touch it.
x_cuts = sorted({round(x, 6) for x0 in x_starts for x in (x0, x0 + options.size)})
y_cuts = sorted({round(y, 6) for y0 in y_starts for y in (y0, y0 + options.size)})


def measure(name):
    indices = [layout.find_layer(LAYERS[name], datatype) for datatype in (0, FILL_DATATYPE)]
    indices = [index for index in indices if index is not None]
    if not indices:
        return name, None
    pieces = {}
    for left, right in zip(x_cuts, x_cuts[1:]):
        for bottom, upper in zip(y_cuts, y_cuts[1:]):
            box = db.DBox(left, bottom, right, upper).to_itype(layout.dbu)
            material = db.Region()
            for index in indices:
                material += db.Region(top.begin_shapes_rec_touching(index, box))
            material.merge()
            pieces[left, bottom] = (material & db.Region(box)).area()
    return name, pieces


# Layers side by side in forked processes, which share the layout as read
if options.jobs > 1:
    with multiprocessing.get_context("fork").Pool(min(options.jobs, len(options.layers))) as pool:
        measured = dict(pool.map(measure, options.layers))
else:
    measured = dict(map(measure, options.layers))
rows = []
for name in options.layers:
    pieces = measured[name]
    if pieces is None:
        sys.exit(f"metal_windows: {options.gds} has no {name}")
    for x0 in x_starts:
        for y0 in y_starts:
            covered = sum(area for (left, bottom), area in pieces.items()
                          if x0 - 1e-6 <= left < x0 + options.size - 1e-6 and y0 - 1e-6 <= bottom < y0 + options.size - 1e-6)
            rows.append((name, x0, y0, 100.0 * covered * layout.dbu ** 2 / (options.size * options.size)))

with open(options.report, "w") as report:
    report.write("layer\tx0\ty0\tx1\ty1\tcoverage\n")
    for name, x0, y0, coverage in rows:
        report.write(f"{name}\t{x0:.2f}\t{y0:.2f}\t{x0 + options.size:.2f}\t{y0 + options.size:.2f}\t{coverage:.3f}\n")
low = [row for row in rows if row[3] < options.minimum + options.margin]
if options.low:
    with open(options.low, "w") as listing:
        for name, x0, y0, coverage in low:
            listing.write(f"{name}\t{x0:.2f}\t{y0:.2f}\t{x0 + options.size:.2f}\t{y0 + options.size:.2f}\t{coverage:.3f}\n")
worst = min(rows, key=lambda row: row[3])
failing = [row for row in rows if row[3] < options.minimum]
for name, x0, y0, coverage in failing:
    print(f"metal_windows: FAIL, {name} {coverage:.3f}% in ({x0:.0f}, {y0:.0f}) to ({x0 + options.size:.0f}, "
          f"{y0 + options.size:.0f}), under {options.minimum}%")
print(f"metal_windows: {len(rows)} windows, lowest {worst[0]} {worst[3]:.3f}% at ({worst[1]:.0f}, {worst[2]:.0f}), "
      f"{len(low)} under {options.minimum + options.margin:.1f}%, {len(failing)} under {options.minimum}%")
sys.exit(1 if options.check and failing else 0)
