#!/usr/bin/env python3
"""Timing of the five macros from the kit's Liberty: access (clock to data out), setup and hold of each input pin
group, at the slow and the fast corner, with the flow's 5% derate on the access (late x1.05 at slow, early x0.95 at
fast). Setup and hold are the tables' values; the derate does not scale timing checks.

    python3 scripts/macro_timing.py [--period 7.5] > table.txt

For each figure the table gives the value at a 0.107 ns clock and data slew (and a 5 fF load for the access), and
the range over the whole table. The period line gives what a one-cycle read leaves: period - setup uncertainty
(0.25 ns) - derated access - a register's setup, with no clock lead on the macro.

Fails when a Liberty file, a pin group or a table that the table needs is missing.
"""
import argparse
import os
import re
import sys

MACROS = {
    "tone bank (2P 512x32)": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "metric store (1P 256x32)": "RM_IHPSG13_1P_256x32_c2_bm_bist",
}
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
GROUPS = ["ADDR", "DIN", "BM", "WEN", "REN", "MEN"]
SLEW = 0.1072
LOAD = 0.0051
DERATE = {"slow": 1.05, "fast": 0.95}
# Setup of the register that samples the read data at the slow corner (a scan flop, sg13g2_sdfrbpq_1, through its
# scan mux: 0.38 to 0.41 ns in the placement reports at 7.5 ns), and the functional mode's setup uncertainty
REGISTER_SETUP = 0.40
UNCERTAINTY = 0.25


def fail(message):
    print("macro_timing: " + message, file=sys.stderr)
    sys.exit(1)


def blocks(text, keyword):
    """Yield (header, body) of every `keyword (...) { ... }` group, braces balanced."""
    for match in re.finditer(r"\b" + keyword + r"\s*\(([^)]*)\)\s*\{", text):
        depth = 1
        i = match.end()
        while depth and i < len(text):
            if text[i] == "{":
                depth += 1
            elif text[i] == "}":
                depth -= 1
            i += 1
        yield match.group(1).strip().strip('"'), text[match.end():i - 1]


def table(body, name):
    match = re.search(name + r"\s*\([^)]*\)\s*\{(.*?)\}", body, re.S)
    if not match:
        return None
    inner = match.group(1)
    index = [list(map(float, m.split(","))) for m in re.findall(r'index_\d\s*\(\s*"([^"]*)"', inner)]
    values = [list(map(float, row.split(","))) for row in re.findall(r'"([-0-9.,\s]+)"', inner.split("values", 1)[1])]
    return index, values


def lookup(tab, x, y=None):
    """Value at the index points nearest to (x, y): the tables' own points, no extrapolation."""
    index, values = tab
    i = min(range(len(index[0])), key=lambda k: abs(index[0][k] - x))
    if len(values) == 1:
        return values[0][i]
    j = min(range(len(index[1])), key=lambda k: abs(index[1][k] - y)) if y is not None else 0
    return values[i][j]


def span(tab):
    flat = [v for row in tab[1] for v in row]
    return min(flat), max(flat)


def pin_group(text, port, group):
    """The body of the bus or pin group that holds port A's pins of this group (A_ADDR[8:0], A_WEN, ...)."""
    for keyword in ("bus", "pin"):
        for header, body in blocks(text, keyword):
            if re.fullmatch(port + "_" + group + r"(\[\d+:\d+\])?", header) and "timing" in body:
                return body
    return None


def constraint(body, kind):
    for _, timing in blocks(body, "timing"):
        if re.search(r"timing_type\s*:\s*" + kind + r"_rising", timing):
            rise = table(timing, "rise_constraint")
            fall = table(timing, "fall_constraint")
            if rise and fall:
                return rise, fall
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--period", type=float, default=7.5)
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "ihp-sg13g2/libs.ref/sg13g2_sram/lib"))
    args = parser.parse_args()

    print("Macro timing from the kit's Liberty (ns); value at 0.107 ns slews (access: and 5 fF), [table range]")
    for title, master in MACROS.items():
        for corner, suffix in CORNERS.items():
            path = os.path.join(args.lib_dir, f"{master}_{suffix}.lib")
            if not os.path.exists(path):
                fail(f"no Liberty {path}")
            text = open(path).read()
            print(f"\n{title}, {master}, {corner} corner")
            # Access: port A's data out (port B's matches on the two-port macro)
            dout = None
            for header, body in blocks(text, "bus"):
                if header == "A_DOUT":
                    dout = body
            if dout is None:
                fail(f"{path}: no A_DOUT bus")
            rise = table(dout, "cell_rise")
            fall = table(dout, "cell_fall")
            if not rise or not fall:
                fail(f"{path}: A_DOUT has no cell_rise or cell_fall table")
            worst = max(lookup(rise, SLEW, LOAD), lookup(fall, SLEW, LOAD))
            low = min(span(rise)[0], span(fall)[0])
            high = max(span(rise)[1], span(fall)[1])
            derated = worst * DERATE[corner]
            print(f"  access        {worst:6.3f}  [{low:.3f} .. {high:.3f}]  derated x{DERATE[corner]}: {derated:.3f}")
            if corner == "slow":
                left = args.period - UNCERTAINTY - derated - REGISTER_SETUP
                print(f"  one-cycle read at {args.period} ns, no clock lead: {left:+.3f} ns left for the wire "
                      f"(period - {UNCERTAINTY} uncertainty - derated access - {REGISTER_SETUP} register setup)")
            for group in GROUPS:
                body = pin_group(text, "A", group)
                if body is None:
                    if group == "REN" and "1P" in master:
                        continue
                    fail(f"{path}: no pin group A_{group}")
                for kind in ("setup", "hold"):
                    found = constraint(body, kind)
                    if found is None:
                        fail(f"{path}: A_{group} has no {kind}_rising check")
                    value = max(lookup(found[0], SLEW, SLEW), lookup(found[1], SLEW, SLEW))
                    low = min(span(found[0])[0], span(found[1])[0])
                    high = max(span(found[0])[1], span(found[1])[1])
                    print(f"  {group:5s} {kind:5s}   {value:6.3f}  [{low:.3f} .. {high:.3f}]")


if __name__ == "__main__":
    main()
