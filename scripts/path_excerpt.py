#!/usr/bin/env python3
"""Worst register-to-register setup and hold path of each mode and corner, a few lines each, from a sign-off run.

usage: path_excerpt.py SIGNOFF_OUT_DIR

Reads MODE/CORNER/setup.rpt and hold.rpt under SIGNOFF_OUT_DIR/timing and prints, for the path of least slack in each
report outside the asynchronous group, its start and end points, the clock arrivals at both ends, the data arrival,
the required time and the slack.
"""
import re
import sys
from pathlib import Path


def worst_path(report):
    worst = None
    for block in re.split(r"\n(?=Startpoint: )", report.read_text()):
        if not block.startswith("Startpoint: ") or "Path Group: asynchronous" in block:
            continue
        slack = re.search(r"([\d.-]+)\s+slack \((MET|VIOLATED)\)", block)
        if slack is None:
            raise ValueError(f"{report}: a path without a slack line")
        if worst is not None and float(slack.group(1)) >= float(worst[6]):
            continue
        start = re.search(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        clock_pins = re.findall(r"\s([\d.-]+) [\^v] \S+/(?:CLK|[AB]_CLK) \(", block)
        arrival = re.search(r"([\d.-]+)\s+data arrival time", block).group(1)
        required = re.search(r"([\d.-]+)\s+data required time", block).group(1)
        launch = clock_pins[0] if len(clock_pins) > 1 else "n/a"
        capture = clock_pins[-1] if clock_pins else "n/a"
        worst = (start, end, launch, capture, arrival, required, slack.group(1), slack.group(2))
    if worst is None:
        raise ValueError(f"{report}: no path outside the asynchronous group")
    return worst


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    timing = Path(sys.argv[1]) / "timing"
    found = 0
    for mode in ("func", "shift", "capture"):
        for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
            for kind in ("setup", "hold"):
                report = timing / mode / corner / f"{kind}.rpt"
                if not report.is_file():
                    sys.exit(f"{report} is missing")
                start, end, launch, capture, arrival, required, slack, state = worst_path(report)
                print(f"{mode} {corner} {kind}: slack {slack} ns ({state})")
                print(f"    from {start} (clock at {launch} ns)")
                print(f"    to   {end} (clock at {capture} ns)")
                print(f"    data arrival {arrival} ns, required {required} ns")
                found += 1
    print(f"{found} paths")


if __name__ == "__main__":
    main()
