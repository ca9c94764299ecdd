#!/usr/bin/env python3
"""LEF abstract of release 1.0's outline and pins, written from the committed footprint DEF."""

import argparse
import re
import sys

UNITS = 1000


def footprint_pins(text):
    match = re.search(r"^PINS \d+ ;\n(.*?)^END PINS$", text, re.S | re.M)
    if not match:
        sys.exit("footprint_lef: the footprint has no pins")
    pins = []
    for entry in re.split(r"\n(?=    - )", match.group(1).rstrip("\n")):
        words = entry.split()
        name = words[1]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        ports = []
        for port in re.split(r"\+ PORT\b", entry)[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                sys.exit(f"footprint_lef: pin {name} has a port without a place")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                sys.exit(f"footprint_lef: pin {name} is placed {orient}, only N is handled")
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not shapes or re.search(r"\+ (POLYGON|VIA|MASK)\b", port):
                sys.exit(f"footprint_lef: pin {name} has a shape that is not a plain rectangle")
            ports.append([(layer, int(x0) + x, int(y0) + y, int(x1) + x, int(y1) + y)
                          for layer, x0, y0, x1, y1 in shapes])
        pins.append((name, direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL", ports))
    return pins


def microns(value):
    return f"{value / UNITS:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--footprint", default="signoff/ambleside_fec.footprint.def")
    parser.add_argument("--obstruct", default="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1",
                        help="layers obstructed over the whole outline")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.footprint).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    if not design or not units or not die or int(units.group(1)) != UNITS:
        sys.exit(f"footprint_lef: {args.footprint} lacks the design, 1000 units a micron or a die at the origin")
    top = design.group(1)
    width, height = int(die.group(1)), int(die.group(2))

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS",
             f"  DATABASE MICRONS {UNITS} ;", "END UNITS", "",
             f"# Written by scripts/footprint_lef.py from {args.footprint}: outline and pins of release 1.0",
             f"MACRO {top}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  FOREIGN {top} 0 0 ;",
             f"  SIZE {microns(width)} BY {microns(height)} ;"]
    for name, direction, use, ports in footprint_pins(text):
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;"]
        for shapes in ports:
            lines.append("    PORT")
            for layer, x0, y0, x1, y1 in shapes:
                lines += [f"      LAYER {layer} ;",
                          f"        RECT {microns(x0)} {microns(y0)} {microns(x1)} {microns(y1)} ;"]
            lines.append("    END")
        lines.append(f"  END {name}")
    lines.append("  OBS")
    for layer in args.obstruct.split():
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {microns(width)} {microns(height)} ;"]
    lines += ["  END", f"END {top}", "", "END LIBRARY", ""]

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"footprint_lef: wrote {args.output}, {len(footprint_pins(text))} pins")


if __name__ == "__main__":
    main()
