"""Wire share of the shift network's paths: delay with the extracted wires less delay with pin capacitance only."""

import re
import sys
from pathlib import Path

PATHS = {
    "worst": "worst path through the shift network",
    "bus": "longest bus, farthest posterior read register to the first shift stage",
}

# Fanout and cap appear on a driver's row only
ROW = re.compile(
    r"^\s*(?:(?P<fanout>\d+)\s+(?P<cap>\d+\.\d+)\s+)?(?P<slew>\d+\.\d+)\s+(?P<delay>-?\d+\.\d+)\s+"
    r"(?P<time>-?\d+\.\d+)\s+(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)$"
)
CLOCK_ROWS = re.compile(r"^\s*-?\d+\.\d+\s+-?\d+\.\d+\s+clock (clk \(rise edge\)|network delay \(propagated\))$")


def fail(message):
    sys.exit("wire_share: " + message)


def parse(report):
    """Start, end, slack, the rows of the data path, and its delay from the startpoint's clock pin."""
    if not report.exists():
        fail(f"{report} is missing")
    lines = report.read_text().splitlines()
    text = "\n".join(lines)
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$", text, re.M)
    if not (start and end and slack) or text.count("Startpoint:") != 1:
        fail(f"{report} does not hold exactly one path")
    header = next((i for i, line in enumerate(lines) if line.lstrip().startswith("Fanout")), None)
    arrival = next((i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    if header is None or arrival is None or not lines[header + 1].startswith("---"):
        fail(f"{report}: no data path between the column header and the data arrival time")

    rows = []
    for line in lines[header + 2:arrival]:
        if CLOCK_ROWS.match(line):
            continue
        row = ROW.match(line)
        if not row:
            fail(f"{report}: cannot read the line '{line.strip()}'")
        rows.append(row.groupdict())
    arrival_time = float(lines[arrival].split()[0])
    if not rows or rows[0]["fanout"] or not rows[0]["pin"].startswith(start.group(1) + "/"):
        fail(f"{report}: the path does not begin at the clock pin of {start.group(1)}")
    if rows[-1]["pin"].split("/")[0] != end.group(1) or abs(float(rows[-1]["time"]) - arrival_time) > 1e-4:
        fail(f"{report}: the path does not end at {end.group(1)} at the data arrival time")
    return {
        "start": start.group(1),
        "end": end.group(1),
        "slack": float(slack.group(1)),
        "rows": rows,
        "delay": arrival_time - float(rows[0]["time"]),
    }


def nets(listing):
    """Driver pin, pin capacitance and wire capacitance of each net along the path, in pF."""
    if not listing.exists():
        fail(f"{listing} is missing")
    found = {}
    for line in listing.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3:
            fail(f"{listing}: cannot read the line '{line}'")
        found[fields[0].strip("{}")] = (float(fields[1]), float(fields[2]))
    return found


def drivers(path):
    return [row for row in path["rows"] if row["fanout"]]


def measure(folder, name):
    wired = parse(folder / f"shift_path_{name}_extracted.rpt")
    bare = parse(folder / f"shift_path_{name}_none.rpt")

    # Same pins on the same edges both times
    if (wired["start"], wired["end"]) != (bare["start"], bare["end"]):
        fail(f"{name}: the two sessions report paths between different registers")
    pins = [(row["pin"], row["edge"]) for row in wired["rows"]]
    if pins != [(row["pin"], row["edge"]) for row in bare["rows"]]:
        fail(f"{name}: the two sessions report different paths from {wired['start']} to {wired['end']}")

    # Every net on the path carries extracted wire in one session and pin capacitance alone in the other
    wired_nets = nets(folder / f"shift_path_{name}_extracted_nets.txt")
    bare_nets = nets(folder / f"shift_path_{name}_none_nets.txt")
    for row in drivers(wired):
        if row["pin"] not in wired_nets or wired_nets[row["pin"]][1] <= 0.0:
            fail(f"{name}: the net of {row['pin']} has no extracted wire")
    for row in drivers(bare):
        pin_capacitance, wire_capacitance = bare_nets.get(row["pin"], (None, None))
        if pin_capacitance is None:
            fail(f"{name}: no net listed for {row['pin']}")
        # The report rounds to 0.1 fF, and an estimated wire would add far more.
        if wire_capacitance != 0.0 or float(row["cap"]) > pin_capacitance + 0.0001:
            fail(f"{name}: {row['pin']} drives {row['cap']} pF against {pin_capacitance} pF of pins, so the "
                 "session without parasitics still sees wire")

    # Wire RC delay: the load-pin rows of the extracted path, up to the endpoint
    wire_rc = sum(float(row["delay"]) for row in wired["rows"][1:] if not row["fanout"])
    return wired, bare, wire_rc


folder = Path(sys.argv[1])
results = {name: measure(folder, name) for name in PATHS}
for name, (wired, bare, wire_rc) in results.items():
    share = wired["delay"] - bare["delay"]
    print(PATHS[name])
    print(f"  start          {wired['start']}")
    print(f"  end            {wired['end']}")
    print(f"  slack          {wired['slack']:.3f} ns with wires, {bare['slack']:.3f} ns with pin capacitance only")
    print(f"  data delay     {wired['delay']:.3f} ns with wires, {bare['delay']:.3f} ns with pin capacitance only")
    print(f"  wire share     {share:.3f} ns, {100 * share / wired['delay']:.1f}% of the delay with wires")
    print(f"  wire RC delay  {wire_rc:.3f} ns on the load pins, in the delay with wires")
