#!/usr/bin/env python3
"""GDS fault: one logic cell instance of the top cell moved a few micrometres east."""

import argparse
import re
import sys

import klayout.db as db

# Masters that carry no logic
PASSIVE = re.compile(r"sg13g2_(fill|decap|antenna|tie)")

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--instance", help="instance name, by default the first synthesized logic cell by name")
parser.add_argument("--shift", type=float, default=3.0, help="distance east in um")
parser.add_argument("--top", default="rcd")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds_cell_moved: no top cell {arguments.top} in {arguments.source}")

# Instance names are kept in GDS property 1
candidates = {}
for instance in top.each_inst():
    name = instance.property(1)
    master = instance.cell.name
    if name is None or not master.startswith("sg13g2_") or PASSIVE.match(master):
        continue
    if arguments.instance is None and not re.fullmatch(r"_\d+_", str(name)):
        continue
    candidates[str(name)] = instance
if arguments.instance is not None:
    chosen = arguments.instance
    if chosen not in candidates:
        sys.exit(f"gds_cell_moved: {chosen} is no logic cell instance of {arguments.top}")
else:
    if not candidates:
        sys.exit(f"gds_cell_moved: no synthesized logic cell in {arguments.top}")
    chosen = min(candidates, key=lambda name: int(name.strip("_")))

instance = candidates[chosen]
before = instance.dbbox()
instance.transform(db.DTrans(arguments.shift, 0.0))
layout.write(arguments.target)
print(f"gds_cell_moved: {chosen} ({instance.cell.name}) at ({before.left:.3f}, {before.bottom:.3f}) "
      f"moved {arguments.shift:.3f} um east")
