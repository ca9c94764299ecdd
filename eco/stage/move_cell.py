#!/usr/bin/env python3
"""A copy of a GDS with one standard cell moved by one site, for seeing the mask check fail."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--step", type=float, default=0.48, help="move in um, one site of the core rows")
parser.add_argument("source")
parser.add_argument("target")
options = parser.parse_args()

layout = db.Layout()
layout.read(options.source)
top = layout.cell(options.top)
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_") and not name.startswith(("sg13g2_fill", "sg13g2_decap")):
        before = instance.dcplx_trans
        instance.dcplx_trans = db.DCplxTrans(options.step, 0) * before
        print(f"move_cell: one {name} moved by {options.step} um from {before.disp}")
        break
else:
    sys.exit(f"move_cell: {options.source} has no standard cell in {options.top}")
layout.write(options.target)
