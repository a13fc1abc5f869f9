#!/usr/bin/env python3
"""Names of the nets in a SPEF file whose resistors leave some pin unjoined to the others.

usage: spef_opens.py FILE.spef

Prints one net name a line and exits 0; exits 1 if the file has no nets or cannot be read.
"""
import re
import sys


def find(parent, node):
    parent.setdefault(node, node)
    while parent[node] != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    names = {}
    opens = []
    nets = 0
    section = None
    net = None
    with open(sys.argv[1]) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                match = re.match(r"\*(\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if line.strip() and not line.startswith("*"):
                    section = None
            if line.startswith("*D_NET"):
                net = line.split()[1]
                pins = []
                joins = []
                section = "net"
                nets += 1
            elif net is None:
                continue
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                parent = {}
                for first, second in joins:
                    parent[find(parent, first)] = find(parent, second)
                if len({find(parent, pin) for pin in pins}) > 1:
                    opens.append(names.get(net.lstrip("*"), net))
                net = None
            elif section == "conn" and line.startswith(("*I", "*P")):
                pins.append(line.split()[1])
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    joins.append((fields[1], fields[2]))
    if nets == 0:
        sys.exit(f"{sys.argv[1]}: no nets")
    for name in opens:
        print(name.replace("\\", ""))


if __name__ == "__main__":
    main()
