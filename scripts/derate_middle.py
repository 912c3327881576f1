#!/usr/bin/env python3
"""Derate paid on each path of scripts/derate_middle.tcl's report, and a summary.

The launch clock path is derated late (+5%) and the capture path early (-5%), and the clock
reconvergence pessimism credit gives back the part of both on their common path.
"""
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"flops within.*", text)
if not header:
    sys.exit("derate_middle: no register count in the report")
print(header.group(0))


def arrival(line):
    parts = line.split()
    for index, part in enumerate(parts):
        if part in ("^", "v"):
            return float(parts[index - 1])
    sys.exit("derate_middle: no arrival in: " + line)


paths = []
for block in text.split("Startpoint: ")[1:]:
    start = block.split()[0]
    end = re.search(r"Endpoint: (\S+)", block).group(1)
    clock_pins = [line for line in block.splitlines() if re.search(r"/A?_?CLK \(", line)]
    edges = re.findall(r"([0-9.]+)\s+([0-9.]+)\s+clock core_clk \(rise edge\)", block)
    credit = re.search(r"([0-9.\-]+)\s+[0-9.\-]+\s+clock reconvergence pessimism", block)
    slack = re.search(r"([0-9.\-]+)\s+slack", block)
    if len(clock_pins) < 2 or len(edges) < 2 or not credit or not slack:
        sys.exit("derate_middle: cannot read the path from " + start)
    launch = arrival(clock_pins[0])
    capture = arrival(clock_pins[-1]) - float(edges[1][1])
    paid = 0.05 * launch / 1.05 + 0.05 * capture / 0.95 - float(credit.group(1))
    paths.append((paid, float(slack.group(1)), start, end))

if not paths:
    sys.exit("derate_middle: no path in the report")
paths.sort()
print("paths %d, derate paid mean %.3f ns, max %.3f ns, over 0.1 ns on %d" % (
    len(paths), sum(path[0] for path in paths) / len(paths), paths[-1][0],
    sum(1 for path in paths if path[0] > 0.1)))
worst = min(paths, key=lambda path: path[1])
print("worst slack %.3f ns, %s to %s, derate paid %.3f ns" % (worst[1], worst[2], worst[3], worst[0]))
