"""Cell and wire delay of the data path in a timing report of one path.

A row with a fanout is a driver's output, so its delay is the cell's; a row without one is a load pin, whose
delay is the wire's. The data path runs from the startpoint's clock pin to the data arrival time.
"""

import re
import sys

report = open(sys.argv[1]).read()
match = re.search(r"Startpoint: (\S+).*?Endpoint: (\S+).*?\n(.*?)data arrival time.*?slack \((\w+)\)", report, re.S)
if not match:
    sys.exit("wire_share: no path in " + sys.argv[1])
start, end, rows, verdict = match.groups()
slack = re.search(r"\n\s*(-?\d+\.\d+)\s+slack", report)

cell = wire = 0.0
started = False
for line in rows.splitlines():
    fields = line.split()
    if not started:
        started = line.rstrip().endswith("/CLK (" + line.rstrip().split("(")[-1]) and f"{start}/CLK" in line
        continue
    numbers = re.match(r"\s*((?:\d+\s+)?)(?:(\d+\.\d+)\s+)?(\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]", line)
    if not numbers:
        continue
    has_fanout = bool(numbers.group(1).strip())
    delay = float(numbers.group(4))
    if has_fanout:
        cell += delay
    else:
        wire += delay

if not started or cell + wire <= 0:
    sys.exit("wire_share: could not follow the data path of " + start)
print(f"start {start}")
print(f"end {end}")
print(f"slack {slack.group(1) if slack else '?'} ns ({verdict})")
print(f"cell delay {cell:.3f} ns, wire delay {wire:.3f} ns, wire share {100 * wire / (cell + wire):.1f}%")
