#!/usr/bin/env python3
"""Print the [power] feed points of signoff/rcd.toml.

The chip's TopMetal2 straps are assumed to cross the block every 150 um for
each net (integration notes, Supply), VDD rows at 75 + 150 j um and VSS rows
at 150 + 150 j um. Each crossing with one of our TopMetal1 straps of the same
net is a feed point. The strap centres follow flow/settings.tcl: 27 straps a
net at a 75.6 um pitch, VSS from 30.08 um and VDD from 42.08 um.
"""

STRAPS = 27
PITCH = 75.6
FIRST = {"VDD": 42.08, "VSS": 30.08}
ROWS = {"VDD": [75.0 + 150.0 * j for j in range(10)], "VSS": [150.0 + 150.0 * j for j in range(10)]}

for net in ("VDD", "VSS"):
    points = []
    for strap in range(STRAPS):
        x = round(FIRST[net] + PITCH * strap, 2)
        for y in ROWS[net]:
            points.append(f'["TopMetal1", {x}, {y}]')
    print(f"sources.{net} = [" + ", ".join(points) + "]")
