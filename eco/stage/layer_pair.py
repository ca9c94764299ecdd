#!/usr/bin/env python3
"""Two small GDS files that differ by one box on a given layer, for the mask check's own test."""
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", default="ambleside_fec")
parser.add_argument("--layer", required=True, help="layer/datatype of the extra box, such as 113/0")
parser.add_argument("base")
parser.add_argument("changed")
options = parser.parse_args()

for path, extra in ((options.base, False), (options.changed, True)):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(options.top)
    cell.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 10000, 200))
    if extra:
        layer, datatype = (int(part) for part in options.layer.split("/"))
        cell.shapes(layout.layer(layer, datatype)).insert(db.Box(2000, 2000, 3000, 3000))
    layout.write(path)
