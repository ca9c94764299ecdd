#!/usr/bin/env python3
"""Nets of a routed DEF where four or more wire ends of one layer meet at a via."""

import argparse
import collections
import re
import sys

NET = re.compile(r"^\s*- (\S+)")
WIRE = re.compile(r"(?:ROUTED|NEW) (\w+)\s+\( (\d+) (\d+) (?:\d+ )?\) \( (\S+) (\S+) (?:\d+ )?\)")
VIA = re.compile(r"(?:ROUTED|NEW) (\w+)\s+\( (\d+) (\d+) \) (\w+)")


def crowded_nets(path, ends_limit):
    nets = []
    in_nets = False
    name = None
    ends = collections.Counter()
    vias = set()

    def close():
        if name is not None and any(count >= ends_limit and (x, y) in vias for (layer, x, y), count in ends.items()):
            nets.append(name)

    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue

            match = NET.match(line)
            if match:
                close()
                name = match.group(1)
                ends = collections.Counter()
                vias = set()

            match = WIRE.search(line)
            if match:
                layer, x, y, x_end, y_end = match.groups()
                x_end = x if x_end == "*" else x_end
                y_end = y if y_end == "*" else y_end
                ends[(layer, int(x), int(y))] += 1
                ends[(layer, int(x_end), int(y_end))] += 1
                continue

            match = VIA.search(line)
            if match:
                vias.add((int(match.group(2)), int(match.group(3))))
    close()
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--ends", type=int, default=4, help="wire ends of one layer at the via")
    parser.add_argument("--none", action="store_true", help="fail if any net is found")
    arguments = parser.parse_args()

    nets = crowded_nets(arguments.def_file, arguments.ends)
    for name in nets:
        print(name)
    if arguments.none and nets:
        print("junction_nets: %d nets with %d wire ends at a via in %s" % (len(nets), arguments.ends,
              arguments.def_file), file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
