#!/usr/bin/env python3
"""Liberty models of the rcd block against the RTL's ports and the block's own timing."""

import argparse
import json
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STREAM_INPUTS = ["tone_*", "rpt_ready"]

# rst_n is bounded by a max_delay that ignores the clock latency, which a Liberty arc cannot carry, so the top takes
# that bound from rcd_func.sdc and its model arc is not compared.
UNCOMPARED = {"rst_n"}

failures = 0


def verdict(name, corner, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL':<6} {name:<14} {corner:<5} {detail}")
    if not ok:
        failures += 1


def rtl_ports():
    text = (ROOT / "rtl/rcd.sv").read_text()
    header = text[text.index("(", text.index(")") + 1):text.index(");")]
    ports = []
    for direction, msb, lsb, name in re.findall(r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
        ports.append((name, direction, (int(msb), int(lsb)) if msb else None))
    return ports


def port_bits(ports):
    for name, direction, bounds in ports:
        if bounds is None:
            yield name, direction
        else:
            msb, lsb = bounds
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                yield f"{name}[{bit}]", direction


def allowed(what):
    config = tomllib.loads((ROOT / "signoff/rcd.toml").read_text())
    names = []
    for entry in config.get("allow", []):
        if entry.get("what") == what:
            names += entry.get("names", [])
    return names


# Liberty groups as nested dicts: {"kind", "name", "attributes", "groups"}
def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;|(\w+)\s*\(([^)]*)\)\s*;', text)
    root = {"kind": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = {"kind": token.group(1), "name": token.group(2).strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            if len(stack) == 1:
                raise ValueError("unbalanced braces")
            stack.pop()
        elif token.group(3):
            stack[-1]["attributes"][token.group(3)] = token.group(4).strip().strip('"')
    if len(stack) != 1:
        raise ValueError("unclosed group")
    return root


def run(command, log, env=None):
    with open(log, "w") as file:
        result = subprocess.run(command, cwd=ROOT, env=env, stdout=file, stderr=subprocess.STDOUT)
    return result.returncode, Path(log).read_text()


def read_slacks(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        name, side, slack = line.split()
        table[(name, side)] = None if slack == "none" else float(slack)
    return table


def check_corner(corner, views, work, threads, tolerance):
    model = views / f"rcd_{corner}.lib"
    if not model.is_file():
        verdict("model", corner, False, f"{model} is missing")
        return None
    ports = rtl_ports()
    bits = dict(port_bits(ports))
    environment = dict(os.environ, LIBERTY_CORNER=corner, LIBERTY_VIEWS=str(views))

    # Readers
    listing = work / f"{corner}_read.txt"
    status, output = run(["sta", "-no_init", "-no_splash", "-exit", "scripts/check_liberty.tcl"],
                         work / f"{corner}_read.log", dict(environment, LIBERTY_MODE="read", LIBERTY_OUT=str(listing)))
    noise = [line for line in output.splitlines() if re.match(r"\s*(Warning|Error)", line)]
    verdict("read_opensta", corner, status == 0 and not noise and "check_liberty: read" in output,
            f"exit {status}, {len(noise)} warnings or errors {noise[:2]}")
    status, output = run(["yosys", "-p", f"read_liberty -lib {model}"], work / f"{corner}_yosys.log")
    noise = [line for line in output.splitlines() if re.search(r"warning|error", line, re.I)]
    verdict("read_yosys", corner, status == 0 and not noise and "End of script" in output,
            f"exit {status}, {len(noise)} warnings or errors {noise[:2]}")

    # Ports, directions and buses
    try:
        library = parse_liberty(model.read_text())
        top = [group for group in library["groups"] if group["kind"] == "library"][0]
        cell = [group for group in top["groups"] if group["kind"] == "cell" and group["name"] == "rcd"][0]
    except (ValueError, IndexError) as error:
        verdict("ports", corner, False, f"no cell rcd in {model}: {error}")
        return None
    types = {group["name"]: group["attributes"] for group in top["groups"] if group["kind"] == "type"}
    pins = {}
    buses = {}
    for group in cell["groups"]:
        if group["kind"] == "pin":
            pins[group["name"]] = group
        elif group["kind"] == "bus":
            buses[group["name"]] = group
            for member in group["groups"]:
                if member["kind"] == "pin":
                    member["attributes"].setdefault("direction", group["attributes"].get("direction", ""))
                    pins[member["name"]] = member
    problems = []
    for name, direction, bounds in ports:
        if bounds is None:
            continue
        bus = buses.get(name)
        kind = types.get(bus["attributes"].get("bus_type", "")) if bus else None
        msb, lsb = bounds
        if not kind or (int(kind.get("bit_from", -1)), int(kind.get("bit_to", -1))) != (msb, lsb) \
                or int(kind.get("bit_width", 0)) != abs(msb - lsb) + 1:
            problems.append(f"bus {name}[{msb}:{lsb}] missing or of another width")
    for name, direction in bits.items():
        if name not in pins:
            problems.append(f"{name} missing")
        elif pins[name]["attributes"].get("direction") != direction:
            problems.append(f"{name} is {pins[name]['attributes'].get('direction')}, not {direction}")
    extra = sorted(set(pins) - set(bits))
    problems += [f"{name} is not a port of rtl/rcd.sv" for name in extra]
    if listing.is_file():
        seen = dict(line.split()[:2] for line in listing.read_text().splitlines() if line.strip())
        problems += [f"OpenSTA sees {name} as {seen.get(name)}" for name, direction in bits.items()
                     if seen.get(name) != direction]
    else:
        problems.append("no port listing from OpenSTA")
    verdict("ports", corner, not problems,
            "; ".join(problems[:4]) if problems else f"{len(bits)} port bits of {len(ports)} ports, buses as in rtl/rcd.sv")

    # Arcs against clk
    unread = allowed("unread_input")
    constant = allowed("constant_output")
    missing = []
    checked = 0
    for name, direction in bits.items():
        if name not in pins:
            continue
        arcs = {(group["attributes"].get("related_pin"), group["attributes"].get("timing_type"))
                for group in pins[name]["groups"] if group["kind"] == "timing"}
        if direction == "input" and any(fnmatch.fnmatchcase(name, pattern) for pattern in STREAM_INPUTS) \
                and name not in unread:
            wanted = [("clk", "setup_rising"), ("clk", "hold_rising")]
        elif direction == "output" and name not in constant:
            wanted = [("clk", "rising_edge")]
        else:
            continue
        checked += 1
        missing += [f"{name} has no {kind} arc" for pin, kind in wanted if (pin, kind) not in arcs]
    verdict("arcs", corner, not missing and checked > 0,
            "; ".join(missing[:4]) if missing else
            f"{checked} ports with their arcs, leaving out unread {unread} and constant {constant}")

    # Block against wrapper
    wrapper = work / "rcd_wrapper.v"
    block_table = work / f"{corner}_block.txt"
    wrapper_table = work / f"{corner}_wrapper.txt"
    status, output = run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", "scripts/check_liberty.tcl"],
                         work / f"{corner}_block.log", dict(environment, LIBERTY_MODE="block", LIBERTY_OUT=str(block_table)))
    latency = Path(f"{block_table}.latency")
    if status != 0 or not latency.is_file() or not block_table.is_file():
        verdict("timing", corner, False, f"block session failed (exit {status}, see {work / f'{corner}_block.log'})")
        return None
    reference, early, late = latency.read_text().split()
    status, output = run(["sta", "-no_init", "-no_splash", "-exit", "scripts/check_liberty.tcl"],
                         work / f"{corner}_wrapper.log",
                         dict(environment, LIBERTY_MODE="wrapper", LIBERTY_OUT=str(wrapper_table),
                              LIBERTY_WRAPPER=str(wrapper), LIBERTY_LATENCY=f"{early} {late}"))
    if status != 0 or not wrapper_table.is_file():
        verdict("timing", corner, False, f"wrapper session failed (exit {status}, see {work / f'{corner}_wrapper.log'})")
        return None
    block = read_slacks(block_table)
    timed = read_slacks(wrapper_table)
    worst = {"max": (0.0, "none"), "min": (0.0, "none")}
    problems = []
    notes = []
    compared = 0
    above = 0
    for key in sorted(set(block) | set(timed)):
        name, side = key
        if key not in block or key not in timed:
            problems.append(f"{name} {side} timed on one side only")
            continue
        if block[key] is None and timed[key] is None:
            continue
        if block[key] is None or timed[key] is None:
            problems.append(f"{name} {side} slack {block[key]} in the block and {timed[key]} with the model")
            continue
        if name in UNCOMPARED:
            notes.append(f"{name} {side} {(timed[key] - block[key]) * 1000:+.1f} ps, not compared")
            continue
        compared += 1
        difference = (timed[key] - block[key]) * 1000
        if abs(difference) > 10.0:
            above += 1
        if abs(difference) > abs(worst[side][0]):
            worst[side] = (difference, name)
        if abs(difference) > tolerance:
            problems.append(f"{name} {side} {difference:+.1f} ps")
    for side, label in (("max", "setup"), ("min", "hold")):
        difference, name = worst[side]
        verdict(f"timing_{label}", corner, compared > 0 and not [p for p in problems if f" {side} " in p],
                f"largest difference {difference:+.1f} ps at {name} (limit {tolerance:.1f} ps), "
                f"budgets from {reference} at {early} and {late} ns")
    print(f"note   {corner:<5} {above} of {compared} port checks differ by more than 10 ps; " + "; ".join(notes))
    if problems:
        verdict("timing", corner, False, "; ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else ""))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", default="build/rcd/views", help="folder with rcd_CORNER.lib, rcd.v and rcd_CORNER.spef")
    parser.add_argument("--work", default="build/rcd/liberty_check")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--tolerance-ps", type=float, default=None,
                        help="default: 10 ps or 2%% of the clock period, whichever is larger")
    arguments = parser.parse_args()
    views = Path(arguments.views).resolve()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    ports = rtl_ports()
    declarations = [f"  {direction} {f'[{bounds[0]}:{bounds[1]}] ' if bounds else ''}{name}" for name, direction, bounds in ports]
    connections = [f"    .{name}({name})" for name, direction, bounds in ports]
    (work / "rcd_wrapper.v").write_text("module rcd_wrapper (\n" + ",\n".join(declarations) + "\n);\n  rcd u_rcd (\n"
                                        + ",\n".join(connections) + "\n  );\nendmodule\n")

    tolerance = arguments.tolerance_ps
    if tolerance is None:
        period = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
        tolerance = max(10.0, 0.02 * period * 1000)
    for corner in arguments.corners:
        try:
            check_corner(corner, views, work, arguments.threads, tolerance)
        except (OSError, ValueError, KeyError) as error:
            verdict("check", corner, False, f"could not run: {error}")
    print(f"check liberty: {'pass' if failures == 0 else 'FAIL'}, {failures} items failed, corners {' '.join(arguments.corners)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
