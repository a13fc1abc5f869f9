#!/usr/bin/env python3
"""Record of scripts/unit_slack.tcl's report: the table by unit, the histogram, each unit's worst path by its stages,
and the macro paths, as reStructuredText for runs/.

usage: unit_slack_record.py REPORT TITLE > RECORD.rst

A path's stages are its cells from the launching register's output to the endpoint. They are counted as logic, buffers
placed by the flow's repair (names place*, rebuffer*, split*, sram_out_buffer*) and the rest, each with its delay sum;
rebuffer cells are counted on their own too, because setup repair can string them in chains on a side path. Fails on a
report without its table, histogram or paths, and on a path without a slack line.
"""
import re
import sys


def fail(message):
    sys.exit(f"unit_slack_record: {message}")


def parse_path(block):
    """Stages of one report_checks path: (instance, cell, delay) from the launch register's output on."""
    lines = block.split("\n")
    stages = []
    started = False
    for line in lines:
        match = re.match(r"\s*(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?([\d.-]+)\s+([\d.-]+)\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)",
                         line)
        if not match:
            if "data arrival time" in line:
                break
            continue
        delay, _, instance, pin, cell = match.groups()
        if not started:
            # The launching register's clock pin comes first; its output is the first stage.
            started = True
            if pin in ("CLK", "A_CLK", "B_CLK"):
                continue
        if pin in ("D", "A", "B", "C", "D", "A1", "A2", "B1", "B2") and "/" in line and float(delay) < 1e-9:
            pass
        stages.append((instance, pin, cell, float(delay)))
    slack = re.search(r"([\d.-]+)\s+slack \((MET|VIOLATED)\)", block)
    if slack is None:
        fail("a path without a slack line")
    setup = re.search(r"([\d.-]+)\s+[\d.-]+\s+library setup time", block)
    start = re.search(r"Startpoint: (\S+)", block)
    end = re.search(r"Endpoint: (\S+)", block)
    if not (start and end):
        fail("a path without start or end point")
    # Output pins only: each cell once, at its output
    cells = [(i, p, c, d) for i, p, c, d in stages if p in ("Q", "X", "Y", "Q_N", "GCLK") or re.match(r"[AB]_DOUT", p)]
    return start.group(1), end.group(1), cells, float(slack.group(1)), (float(setup.group(1)) if setup else None)


def kind(instance, cell):
    if instance.startswith("rebuffer"):
        return "rebuffer"
    if re.match(r"(place|split|sram_out_buffer|input|output)\d*", instance) or (
            cell.startswith("sg13g2_buf") and not re.match(r"_\d+_$", instance)):
        return "buffer"
    return "logic"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    title = sys.argv[2]
    head, _, rest = text.partition("\n=== ")
    if "unit " not in head or "Endpoint slack histogram" not in head:
        fail(f"{sys.argv[1]}: no unit table or histogram")
    table, _, histogram = head.partition("Endpoint slack histogram (ns)")
    table_lines = [l for l in table.strip().split("\n") if l.strip()]
    out = [title, "=" * len(title), ""]
    out += ["Setup slack by unit (slow corner, func mode)", "-" * 44, "", "::", ""]
    out += ["  " + l for l in table_lines]
    out += ["", "Endpoint slack histogram (ns, endpoints per bin)", "-" * 48, "", "::", ""]
    out += ["  " + l.strip() for l in histogram.strip().split("\n")]
    sections = ("=== " + rest).split("\n=== ")
    paths = [s for s in sections if s.startswith("=== ") or ": worst path to " in s]
    if not paths:
        fail(f"{sys.argv[1]}: no worst paths")
    out += ["", "Worst path of each unit, by its stages", "-" * 38, "",
            "Stages are counted at cell outputs from the launching register on; delays in ns. Rebuffer cells are the",
            "chains that setup repair strings on a side path.", ""]
    rows = []
    macro_part = None
    for section in sections:
        section = section.removeprefix("=== ")
        if section.startswith("Macro paths"):
            macro_part = section
            continue
        if ": worst path to " not in section:
            continue
        unit = section.split(":", 1)[0]
        start, end, cells, slack, setup = parse_path(section)
        sums = {"logic": [0, 0.0], "buffer": [0, 0.0], "rebuffer": [0, 0.0]}
        for instance, pin, cell, delay in cells[1:]:
            k = kind(instance, cell)
            sums[k][0] += 1
            sums[k][1] += delay
        launch = cells[0][3] if cells else 0.0
        rows.append((unit, start, end, launch, sums, setup, slack))
    out += [".. list-table::", "   :header-rows: 1", ""]
    out += ["   * - Unit", "     - Start point", "     - End point", "     - Launch", "     - Logic", "     - Buffers",
            "     - Rebuffers", "     - Setup", "     - Slack"]
    for unit, start, end, launch, sums, setup, slack in rows:
        out += [f"   * - {unit}", f"     - ``{start}``", f"     - ``{end}``", f"     - {launch:.3f}",
                f"     - {sums['logic'][0]} / {sums['logic'][1]:.3f}", f"     - {sums['buffer'][0]} / {sums['buffer'][1]:.3f}",
                f"     - {sums['rebuffer'][0]} / {sums['rebuffer'][1]:.3f}",
                f"     - {abs(setup):.3f}" if setup is not None else "     - n/a", f"     - {slack:+.3f}"]
    out += ["", "Logic, Buffers, Rebuffers: stages / delay sum. Launch: the start point's clock-to-output delay."]
    if macro_part is None:
        fail(f"{sys.argv[1]}: no macro paths section")
    macro_lines = [l for l in macro_part.split("\n")[1:] if l.strip() and not l.startswith("===")]
    macro_lines = [l for l in macro_lines if re.match(r"(macro|u_)", l)]
    out += ["", "Paths into and out of the five macros", "-" * 37, "",
            "Worst setup and hold slack through each pin group, over both corners (placement, ideal clocks: the hold",
            "figures come before any hold repair and any clock lead).", "", "::", ""]
    out += ["  " + l for l in macro_lines]
    print("\n".join(out))


if __name__ == "__main__":
    main()
