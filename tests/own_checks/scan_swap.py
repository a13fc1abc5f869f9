#!/usr/bin/env python3
"""Scan fault: two neighbouring flops of one chain trade their SCD nets, so the first loops on itself."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

# Scan flop statements, by instance name
flop = re.compile(r"sg13g2_sdf\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
pin = re.compile(r"\.(Q|SCD)\(\s*(\\\S+ |[^()\s]+)\s*\)")
flops = {}
for match in flop.finditer(text):
    nets = dict(pin.findall(match.group(2)))
    if "Q" in nets and "SCD" in nets:
        flops[match.group(1)] = (match, nets)

# First flop whose Q drives the next flop's SCD directly
driver = {nets["Q"].strip(): name for name, (_, nets) in flops.items()}
for second, (match, nets) in sorted(flops.items()):
    first = driver.get(nets["SCD"].strip())
    if first and first != second:
        break
else:
    sys.exit("scan_swap: no two flops in a row on one net")

edits = []
for name, new in ((first, flops[second][1]["SCD"]), (second, flops[first][1]["SCD"])):
    match = flops[name][0]
    body = re.sub(r"\.SCD\(\s*(\\\S+ |[^()\s]+)\s*\)", lambda _: f".SCD({new})", match.group(0), count=1)
    edits.append((match.start(), match.end(), body))
for start, end, body in sorted(edits, reverse=True):
    text = text[:start] + body + text[end:]

with open(target, "w") as handle:
    handle.write(text)
print(f"scan_swap: SCD of {first.strip()} and {second.strip()} swapped")
