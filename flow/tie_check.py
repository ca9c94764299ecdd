#!/usr/bin/env python3
"""Tie nets of asynchronous pins held inactive and of tied SRAM inputs: own tie cell, nothing else on the net,
and a short reach."""

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"ties: FAIL, {message}")


def tcl_setting(text, name):
    match = re.search(r"^set %s (\S+)" % name, text, re.M)
    if not match:
        fail(f"{name} is not set in the settings")
    return match.group(1)


# Liberty
# Groups are cut out by their braces. A cell keeps the direction and function of each pin, and the pins of
# its ff and latch groups' clear and preset expressions with the level that asserts them.

def liberty_cells(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = group_body(text, match.end())
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = group_body(body, pin.end())
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1).strip() if function else None)
        asynchronous = {}
        for storage in re.finditer(r"\b(?:ff|latch)\s*\([^)]*\)\s*\{", body):
            storage_body = group_body(body, storage.end())
            for key in ("clear", "preset"):
                expression = re.search(r"\b%s\s*:\s*\"([^\"]*)\"" % key, storage_body)
                if not expression:
                    continue
                for term in re.finditer(r"(!?)\s*(\w+)\s*(')?", expression.group(1)):
                    negated = bool(term.group(1)) != bool(term.group(3))
                    asynchronous[term.group(2)] = 0 if negated else 1
        cells.setdefault(match.group(1), (pins, asynchronous))
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def liberty_max_fanout(path):
    match = re.search(r"\bdefault_max_fanout\s*:\s*([\d.]+)", open(path).read())
    if not match:
        fail(f"{path} gives no default_max_fanout")
    return int(float(match.group(1)))


def group_body(text, start):
    depth = 1
    position = start
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_close < 0:
            fail("a Liberty group is not closed")
        if 0 <= next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return text[start:position - 1]


def cell_roles(cells):
    """Tie cells with their level, buffers and inverters with their input, and asynchronous pins."""
    ties, repeaters, asynchronous = {}, {}, {}
    for name, (pins, controls) in cells.items():
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
        if len(outputs) == 1 and outputs[0][1] in ("0", "1") and not inputs:
            ties[name] = (outputs[0][0], int(outputs[0][1]))
        elif len(outputs) == 1 and len(inputs) == 1 and outputs[0][1]:
            function = outputs[0][1].replace(" ", "")
            pin = inputs[0]
            if function in (pin, f"({pin})"):
                repeaters[name] = (pin, outputs[0][0], False)
            elif function in (f"!{pin}", f"{pin}'", f"!({pin})", f"({pin})'"):
                repeaters[name] = (pin, outputs[0][0], True)
        if controls:
            asynchronous[name] = controls
    return ties, repeaters, asynchronous


# LEF: each macro's size and the centre of each signal pin's shapes

def lef_macros(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                fail(f"{macro} of {path} has no size")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                boxes = [tuple(map(float, box)) for box in
                         re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin_body)]
                if boxes:
                    pins[pin] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                                 (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
            macros[macro] = ((float(size.group(1)), float(size.group(2))), pins)
    if not macros:
        fail("no macros read from the LEF files")
    return macros


def place(point, origin, orient, size):
    x, y = point
    width, height = size
    moved = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]
    return origin[0] + moved[0], origin[1] + moved[1]


# DEF: components, and each net's pins with the length of its routed wires

def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"{path} has no units")
    units = int(units.group(1))

    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    components = {}
    for entry in section.group(2).split(";")[:-1]:
        match = re.match(r"\s*- (\S+) (\S+)\s(.*)", entry, re.S)
        if not match:
            fail(f"{path}: cannot read the component '{entry.strip()[:80]}'")
        place_match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        location = (int(place_match.group(1)) / units, int(place_match.group(2)) / units,
                    place_match.group(3)) if place_match else None
        components[match.group(1)] = (match.group(2), location)
    if len(components) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {len(components)}")

    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no NETS section")
    nets, wire = {}, {}
    entries = re.split(r"\n(?=\s*- )", "\n" + section.group(2))[1:]
    for entry in entries:
        head = re.match(r"\s*- (\S+)((?:\s+\( \S+ \S+(?: \+ SYNTHESIZED)? \))*)", entry)
        if not head:
            fail(f"{path}: cannot read the net '{entry.strip()[:80]}'")
        nets[head.group(1)] = re.findall(r"\( (\S+) (\S+)", head.group(2))
        wire[head.group(1)] = routed_length(entry[head.end():]) / units
    if len(nets) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} nets and lists {len(nets)}")
    return components, nets, wire


def routed_length(routing):
    """Length of a net's wire segments, from each point to the next of the same path."""
    length = 0
    for path in re.split(r"\b(?:ROUTED|NEW)\b", routing)[1:]:
        previous = None
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", path):
            if previous is None:
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout_def")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--bound", type=float, help="largest tie to pin distance in um, else tie_reach")
    parser.add_argument("--sram-bound", type=float, help="the same for SRAM inputs, else tie_reach")
    parser.add_argument("--open", action="append", default=[], choices=["sram-far", "unloaded"],
                        help="kinds of fault that are listed as open, ending with exit status 3 if no other is found")
    parser.add_argument("--report")
    args = parser.parse_args()

    settings = open(args.settings).read()
    bound = args.bound if args.bound is not None else float(tcl_setting(settings, "tie_reach"))
    sram_bound = args.sram_bound if args.sram_bound is not None else bound
    sram_fanout = int(tcl_setting(settings, "sram_tie_fanout"))
    levels = re.search(r"^set sram_tied_levels \{([^}]*)\}", settings, re.M)
    if not levels or len(levels.group(1).split()) % 2:
        fail("sram_tied_levels is not set in the settings as pairs of pin and level")
    words = levels.group(1).split()
    sram_levels = {pin: int(level) for pin, level in zip(words[::2], words[1::2])}
    max_fanout = liberty_max_fanout(args.liberty)
    cells = liberty_cells(args.liberty)
    ties, repeaters, asynchronous = cell_roles(cells)
    if not ties or not asynchronous:
        fail(f"{args.liberty} gives no tie cell or no asynchronous pin")
    macros = lef_macros(args.lef)
    components, nets, wire = read_def(args.layout_def)

    unknown = sorted({master for master, _ in components.values() if master not in macros})
    if unknown:
        fail(f"masters without a LEF view: {' '.join(unknown[:5])}")

    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net

    def pin_point(instance, pin):
        master, location = components[instance]
        size, pins = macros[master]
        if location is None or pin not in pins:
            return None
        return place(pins[pin], location[:2], location[2], size)

    def driver_of(net):
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                continue
            master = components[instance][0]
            if master in ties and ties[master][0] == pin:
                return instance, pin, "tie"
            if master in repeaters and repeaters[master][1] == pin:
                return instance, pin, "repeater"
        return None

    def level_of(net):
        """The constant on a net, through buffers and inverters, with the chain of cells that carry it."""
        chain = []
        while len(chain) < 64:
            found = driver_of(net)
            if not found:
                return None, chain
            instance, pin, kind = found
            master = components[instance][0]
            chain.append(instance)
            if kind == "tie":
                level = ties[master][1]
                for carrier in chain[:-1]:
                    if repeaters[components[carrier][0]][2]:
                        level ^= 1
                return level, chain
            net = pin_net.get((instance, repeaters[master][0]))
            if net is None:
                return None, chain
        return None, chain

    checked, faults, rows = 0, [], []
    tie_cells, shared = set(), defaultdict(int)
    for instance, (master, location) in sorted(components.items()):
        for pin, active in sorted(asynchronous.get(master, {}).items()):
            net = pin_net.get((instance, pin))
            if net is None:
                faults.append(("open", float("inf"), f"{instance}/{pin} is on no net"))
                continue
            level, chain = level_of(net)
            if level is None:
                continue
            checked += 1
            name = f"{instance}/{pin}"
            if level == active:
                faults.append(("asserted", float("inf"), f"{name} is held asserted by {chain[-1]}"))
                continue
            tie = chain[-1]
            tie_cells.add(tie)
            shared[tie] += 1
            point, source = pin_point(instance, pin), pin_point(tie, ties[components[tie][0]][0])
            distance = abs(point[0] - source[0]) + abs(point[1] - source[1]) if point and source else float("inf")
            others = [f"{other}/{other_pin}" for other, other_pin in nets[net]
                      if (other, other_pin) != (instance, pin) and other != chain[0]]
            rows.append((distance, name, tie, net, len(chain) - 1, len(others), wire[net]))
            if len(chain) > 1:
                faults.append(("buffered", distance, f"{name} is tied through {len(chain) - 1} buffers from {tie}"))
            elif others:
                faults.append(("shared", distance, f"{name} shares {net} of {tie} with {len(others)} more pins, "
                                                   f"such as {others[0]}"))
            if distance > bound:
                faults.append(("far", distance, f"{name} lies {distance:.1f} um from {tie}"))

    # Tied SRAM inputs: every pin of a macro without a Liberty cell whose net a tie cell holds. Pins of one
    # macro may share a tie up to sram_tie_fanout pins and the library's fanout limit, and nothing else may.
    sram_rows, sram_ties = [], defaultdict(int)
    share_limit = min(sram_fanout, max_fanout)
    for net, pins in sorted(nets.items()):
        macro_pins = [(instance, pin) for instance, pin in pins
                      if instance != "PIN" and components[instance][0] not in cells]
        if not macro_pins:
            continue
        level, chain = level_of(net)
        if level is None:
            continue
        tie = chain[-1]
        sram_ties[tie] += len(macro_pins)
        source = pin_point(tie, ties[components[tie][0]][0])
        for instance, pin in macro_pins:
            name = f"{instance}/{pin}"
            point = pin_point(instance, pin)
            distance = abs(point[0] - source[0]) + abs(point[1] - source[1]) if point and source else float("inf")
            others = [f"{other}/{other_pin}" for other, other_pin in pins
                      if (other, other_pin) != (instance, pin) and other != chain[0]]
            strangers = [f"{other}/{other_pin}" for other, other_pin in pins
                         if other != instance and other != chain[0]]
            sram_rows.append((distance, name, tie, net, len(chain) - 1, len(others), wire[net]))
            expected = sram_levels.get(re.sub(r"\[\d+\]$", "", pin))
            if expected is None:
                faults.append(("level", float("inf"), f"{name} is held at {level} and has no level in the settings"))
            elif level != expected:
                faults.append(("level", float("inf"), f"{name} is held at {level}, not {expected}"))
            if len(chain) > 1:
                faults.append(("buffered", distance, f"{name} is tied through {len(chain) - 1} buffers from {tie}"))
            elif others and (share_limit < 2 or strangers):
                faults.append(("shared", distance, f"{name} shares {net} of {tie} with {len(others)} more pins, "
                                                   f"such as {(strangers or others)[0]}"))
            elif len(others) + 1 > share_limit:
                faults.append(("fanout", distance, f"{name} shares {net} of {tie} with {len(others)} more pins, "
                                                   f"beyond {share_limit}"))
            if distance > sram_bound:
                faults.append(("sram-far", distance, f"{name} lies {distance:.1f} um from {tie}"))
    sram_rows.sort(key=lambda row: -row[0])

    # Each SRAM's tied inputs, from its LEF view, every one found above
    tied = {row[1] for row in sram_rows}
    expected = [(instance, pin) for instance, (master, _) in sorted(components.items())
                if master not in cells for pin in sorted(macros[master][1])
                if re.sub(r"\[\d+\]$", "", pin) in sram_levels]
    if not expected:
        faults.append(("none", float("inf"), "no SRAM has a pin named in sram_tied_levels"))
    for instance, pin in expected:
        name = f"{instance}/{pin}"
        if name in tied:
            continue
        net = pin_net.get((instance, pin))
        if net is None:
            faults.append(("open", float("inf"), f"{name} is on no signal net"))
        else:
            faults.append(("untied", float("inf"), f"{name} is on {net}, which no tie cell holds"))

    # Tie cells without a load
    for instance, (master, _) in sorted(components.items()):
        if master not in ties:
            continue
        net = pin_net.get((instance, ties[master][0]))
        if net is None or not [entry for entry in nets[net] if entry[0] != instance]:
            faults.append(("unloaded", float("inf"), f"tie cell {instance} drives no pin"))

    if not checked:
        faults.append(("none", float("inf"), "no asynchronous pin held by a tie cell was found"))
    faults.sort(key=lambda fault: -fault[1])
    rows.sort(key=lambda row: -row[0])
    routed = [row[6] for row in rows if row[6] > 0]
    lines = [f"ties: {checked} asynchronous pins held inactive by {len(tie_cells)} tie cells in {args.layout_def}",
             f"ties: bound {bound:.1f} um from the tie's output to the pin, Manhattan"]
    if rows:
        lines.append(f"ties: distance largest {rows[0][0]:.1f} um, median {rows[len(rows) // 2][0]:.1f} um; "
                     f"{sum(1 for row in rows if row[4])} pins behind buffers, "
                     f"{sum(1 for count in shared.values() if count > 1)} tie cells shared")
    if routed:
        lines.append(f"ties: routed tie wire longest {max(routed):.1f} um over {len(routed)} nets")
    lines.append("ties: worst pins (distance um, pin, tie cell, net, buffers, other pins, wire of the net um)")
    lines += [f"ties:   {row[0]:8.1f}  {row[1]}  {row[2]}  {row[3]}  {row[4]}  {row[5]}  {row[6]:.1f}"
              for row in rows[:10]]
    lines.append(f"ties: {len(sram_rows)} tied SRAM inputs of {len(expected)} on {len(sram_ties)} tie cells "
                 f"({sum(1 for count in sram_ties.values() if count > 1)} shared, at most "
                 f"{max(sram_ties.values(), default=0)} pins, limit {share_limit}), bound {sram_bound:.1f} um"
                 + (f", distance largest {sram_rows[0][0]:.1f} um, median {sram_rows[len(sram_rows) // 2][0]:.1f} um; "
                    f"{sum(1 for row in sram_rows if row[0] > sram_bound)} beyond the bound, "
                    f"{sum(1 for row in sram_rows if row[4])} behind buffers" if sram_rows else ""))
    lines += [f"ties:   {row[0]:8.1f}  {row[1]}  {row[2]}  {row[3]}  {row[4]}  {row[5]}  {row[6]:.1f}"
              for row in sram_rows[:5]]
    kinds = defaultdict(int)
    for kind, _, _ in faults:
        kinds[kind] += 1
    if faults:
        lines.append("ties: faults " + ", ".join(f"{kinds[kind]} {text}" for kind, text in (
            ("buffered", "behind buffers"), ("shared", "on a shared tie net"), ("far", "beyond the bound"),
            ("sram-far", "SRAM inputs beyond the bound"), ("fanout", "on a tie beyond its fanout"),
            ("level", "held at the wrong level"), ("untied", "on a net no tie holds"),
            ("unloaded", "tie cells driving nothing"),
            ("asserted", "held asserted"), ("open", "on no net"), ("none", "with nothing found")) if kinds[kind]))
    lines += [f"ties: {message}" for _, _, message in faults[:20]]
    closed = [fault for fault in faults if fault[0] not in args.open]
    verdict = "FAIL" if closed else "OPEN" if faults else "PASS"
    lines.append(f"ties: {verdict}, {len(faults)} faults" + (f", every one of a kind named open: {' '.join(args.open)}"
                                                             if verdict == "OPEN" else ""))
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(1 if closed else 3 if faults else 0)


if __name__ == "__main__":
    main()
