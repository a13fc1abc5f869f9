#!/usr/bin/env python3
"""Cells and cell area of the rcd block by unit, from the synthesized and the final netlist.

usage: unit_size.py SYNTH.v FINAL.v OUT.rst

The netlists are flat, so only registers and a few named cells keep their unit's name. Every other cell is given the
unit of the nearest named cell that it drives, found by a breadth-first walk backwards from the named cells. Cells
that the flow adds after synthesis are counted by their own class.
"""
import collections
import os
import re
import sys

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib")
SRAM = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
LIBERTY = [
    os.path.join(PLATFORM, "sg13g2_stdcell_slow_1p08V_125C.lib"),
    os.path.join(SRAM, "RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"),
    os.path.join(SRAM, "RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"),
]

UNITS = [
    ("ingest", r"u_ingest\b"),
    ("slots", r"u_slots\b"),
    ("bank ports", r"u_bank_\d"),
    ("broadcast", r"gen_group"),
    ("sweep", r"u_sweep\b"),
    ("metric store", r"u_metric\b"),
    ("peak", r"u_peak\b"),
    ("cancel", r"u_cancel\b|u_clock_gate_cancel\b"),
    ("CORDIC", r"u_cordic\b|u_clock_gate_cordic\b"),
    ("report", r"u_report\b"),
    ("control", r"u_control\b|u_reset_sync\b"),
]
LANE = re.compile(r"gen_lane\\?\[(\d+)\\?\]")

# Classes of cells added by the flow, by instance name
ADDED = [
    ("clock tree", r"clkbuf_|clkload|gate_delay"),
    ("hold buffers", r"hold\d"),
    ("port buffers", r"input\d|output\d"),
    ("SRAM output buffers", r"sram_out_buffer"),
    ("repair buffers", r"place\d|fanout\d|rebuffer\d|split\d|wire\d|max_cap|max_length|load_slew|reset_hold_delay"),
    ("antenna diodes", r"ANTENNA"),
    ("spare cells", r"spare_\d+_\d+_cell"),
    ("spare ties", r"spare_\d+_\d+_tie"),
]


def read_liberty(paths):
    areas = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        with open(path) as source:
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*direction\s*:\s*\"?output", line) and cell and pin:
                    outputs[cell].add(pin)
    if not areas:
        sys.exit("no cells read from Liberty")
    return areas, outputs


def read_netlist(path):
    cells = {}
    text = open(path).read()
    body = re.search(r"\bmodule\s+rcd\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"{path}: no module rcd")
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in pattern.findall(body.group(1)):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            pins[pin] = net.strip()
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        sys.exit(f"{path}: no cells")
    return cells


def unit_of_name(name):
    lane = LANE.match(name)
    if lane:
        return f"lane {lane.group(1)}"
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def added_class(name):
    for label, pattern in ADDED:
        if re.match(pattern, name):
            return label
    return None


def attribute(cells, outputs):
    """Unit of every cell: its own name's, else that of the nearest named cell in its fan-out."""
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()) and net:
                drivers[net] = name
    units = {}
    queue = collections.deque()
    for name in cells:
        unit = unit_of_name(name)
        if unit and added_class(name) is None:
            units[name] = unit
            queue.append(name)
    while queue:
        name = queue.popleft()
        master, pins = cells[name]
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                continue
            for bit in re.split(r"[{},\s]+", net):
                driver = drivers.get(bit)
                if driver and driver not in units:
                    units[driver] = units[name]
                    queue.append(driver)
    return units


def tally(path, areas, outputs, drop_buffers):
    cells = read_netlist(path)
    units = attribute(cells, outputs)
    counts = collections.Counter()
    area = collections.Counter()
    for name, (master, pins) in cells.items():
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if master not in areas:
            sys.exit(f"{path}: no Liberty area for {master}")
        label = added_class(name)
        if label is None and drop_buffers and re.match(r"sg13g2_(buf|tiehi|tielo)", master):
            label = "synthesis buffers and ties"
        if label is None:
            label = units.get(name, "top-level logic")
        if master.startswith("RM_"):
            label = f"{label} (SRAM macros)"
        counts[label] += 1
        area[label] += areas[master]
    return counts, area


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    synth_path, final_path, out_path = sys.argv[1:]
    areas, outputs = read_liberty(LIBERTY)
    synth_counts, synth_area = tally(synth_path, areas, outputs, True)
    final_counts, final_area = tally(final_path, areas, outputs, False)

    lanes = sorted({label for label in list(synth_counts) + list(final_counts) if label.startswith("lane ")},
                   key=lambda label: int(label.split()[1]))
    order = [unit for unit, _ in UNITS[:5]] + lanes + [unit for unit, _ in UNITS[5:]] + ["top-level logic"]
    order += sorted(label for label in set(synth_counts) | set(final_counts) if label.endswith("(SRAM macros)"))
    order += ["synthesis buffers and ties"] + [label for label, _ in ADDED]
    unknown = (set(synth_counts) | set(final_counts)) - set(order)
    if unknown:
        sys.exit(f"unclassified cells: {sorted(unknown)}")

    rows = []
    for label in order:
        if not synth_counts[label] and not final_counts[label]:
            continue
        rows.append((label, synth_counts[label], synth_area[label], final_counts[label], final_area[label]))
    logic = [row for row in rows if not row[0].endswith("(SRAM macros)")]
    total = ("total, macros aside", sum(row[1] for row in logic), sum(row[2] for row in logic),
             sum(row[3] for row in logic), sum(row[4] for row in logic))

    with open(out_path, "w") as out:
        out.write(".. Generated by scripts/unit_size.py from the synthesized and the final netlist.\n\n")
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        out.write("   * - Unit\n     - Synthesized cells\n     - Area (um2)\n     - Final cells\n     - Area (um2)\n")
        for label, synth_cells, synth_um2, final_cells, final_um2 in rows + [total]:
            out.write(f"   * - {label}\n     - {synth_cells:,}\n     - {synth_um2:,.0f}\n"
                      f"     - {final_cells:,}\n     - {final_um2:,.0f}\n")
    print(f"{out_path}: {len(rows)} rows, {total[1]:,} synthesized cells ({total[2]:,.0f} um2), "
          f"{total[3]:,} final cells ({total[4]:,.0f} um2), macros aside")


if __name__ == "__main__":
    main()
