#!/usr/bin/env python3
"""Scan shift check of a stitched rcd netlist: trace every chain, then flush a pattern through all of them in Icarus."""

import argparse
import os
import re
import subprocess
import sys
import time

CHAINS = 8
PATTERN_BITS = 512

SCAN_FLOP = re.compile(r"sg13g2_sdf\w*$")

# Cells that carry a scan bit through unchanged or inverted: (input, output, inverting)
PASS_CELLS = [
    (re.compile(r"sg13g2_buf_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_dlygate\w+$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
    # A lockup latch is transparent for the shift, so it adds no bit.
    (re.compile(r"sg13g2_dllrq?_\d+$"), "D", "Q", False),
]

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def net_name(text):
    text = text.strip()
    return text if text.startswith("\\") else text.replace(" ", "")


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not module:
        sys.exit(f"scan shift: no module {top} in {path}")
    if re.search(r"\bmodule\b", module.group(1)):
        sys.exit(f"scan shift: {path} is not flat")

    masters = {}
    pins = {}
    loads = {}
    aliases = {}
    instance = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^(){}\s]+)?\s*\)")

    for statement in module.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|reg|supply[01]|tri)\b", statement):
            continue
        if statement.startswith("assign"):
            target, source = statement[len("assign"):].split("=", 1)
            aliases.setdefault(net_name(source), []).append(net_name(target))
            continue
        match = instance.match(statement)
        if not match:
            continue
        master, name, body = match.groups()
        name = net_name(name)
        masters[name] = master
        pins[name] = {}
        for pin, net in connection.findall(body):
            if not net:
                continue
            net = net_name(net)
            pins[name][pin] = net
            loads.setdefault(net, []).append((name, pin))
    return masters, pins, loads, aliases


def scan_targets(starts, masters, pins, loads, aliases):
    """Scan inputs and scan outputs that the start nets reach through buffers, with the parity on the way."""
    found = []
    frontier = list(starts)
    seen = set()
    while frontier:
        current, inverted = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        port = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if port:
            found.append(("port", int(port.group(1)), inverted))
        for target in aliases.get(current, []):
            frontier.append((target, inverted))
        for name, pin in loads.get(current, []):
            master = masters[name]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", name, inverted))
                continue
            for pattern, input_pin, output_pin, inverting in PASS_CELLS:
                if pattern.match(master) and pin == input_pin and output_pin in pins[name]:
                    frontier.append((pins[name][output_pin], inverted != inverting))
    return found


def trace_chain(chain, masters, pins, loads, aliases):
    """Follow scan_in[chain] to a scan output; return (length, inverted, flops, problem)."""
    net = f"scan_in[{chain}]"
    starts = [(net, False)]
    flops = []
    inverted = False
    while True:
        targets = scan_targets(starts, masters, pins, loads, aliases)
        if not targets:
            where = flops[-1] if flops else net
            return len(flops), inverted, flops, f"ends after {where} without reaching a scan output"
        if len(targets) > 1:
            names = ", ".join(str(target[1]) for target in targets[:4])
            return len(flops), inverted, flops, f"forks after {flops[-1] if flops else net} into {names}"
        kind, target, parity = targets[0]
        inverted = inverted != parity
        if kind == "port":
            if target != chain:
                return len(flops), inverted, flops, f"ends on scan_out[{target}]"
            return len(flops), inverted, flops, None
        if target in flops:
            return len(flops), inverted, flops, f"loops back to {target}"
        flops.append(target)
        outputs = pins[target]
        starts = [(outputs[pin], pin == "Q_N") for pin in ("Q", "Q_N") if pin in outputs]
        if not starts:
            return len(flops), inverted, flops, f"{target} drives nothing"


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("scan shift: PDK_ROOT is not set")
    library = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    cells = os.path.join(library, "sg13g2_stdcell", "verilog")
    models = [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v")]
    sram = os.path.join(library, "sg13g2_sram", "verilog")
    for name in ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
                 "RM_IHPSG13_1P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_512x32_c2_bm_bist.v"):
        models.append(os.path.join(sram, name))
    for model in models:
        if not os.path.isfile(model):
            sys.exit(f"scan shift: cell model {model} is missing")
    return models


def simulate(netlist, chains, work, seed):
    os.makedirs(work, exist_ok=True)
    image = os.path.join(work, "scan_shift.vvp")
    bench = os.path.join(ROOT, "scripts", "scan_shift_tb.v")
    wrapper = os.path.join(ROOT, "scripts", "sim_flops.v")
    renamed = os.path.join(work, "scan_shift_netlist.v")
    rename_flops(netlist, renamed)

    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", image,
                       bench, wrapper, *kit_models(), renamed]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        messages = [line for line in (result.stdout + result.stderr).splitlines() if "sorry:" not in line]
        print("\n".join(messages[-20:]))
        sys.exit("scan shift: FAIL, iverilog stopped")

    arguments = [f"+seed={seed}"]
    for chain, (length, inverted) in chains.items():
        arguments += [f"+length{chain}={length}", f"+invert{chain}={int(inverted)}"]
    result = subprocess.run(["vvp", "-n", image, *arguments], capture_output=True, text=True)
    with open(os.path.join(work, "scan_shift.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    verdicts = {}
    for line in result.stdout.splitlines():
        match = re.match(r"SHIFT chain (\d+) (pass|fail),? *(.*)$", line)
        if match:
            verdicts[int(match.group(1))] = (match.group(2), match.group(3).strip())
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
    return verdicts


def rename_flops(source, target):
    # Flops go through the delayed-Q wrappers of sim_flops.v (see there).
    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"^(\s*)(sg13g2_s?dfrbpq?_[12])(\s)", r"\1sim_\2\3", text, flags=re.M)
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/rcd/final.v")
    parser.add_argument("--top", default="rcd")
    parser.add_argument("--work", default="build/own/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    started = time.time()
    if not os.path.isfile(options.netlist):
        print(f"scan shift: FAIL, netlist {options.netlist} is missing")
        return 1
    masters, pins, loads, aliases = read_netlist(options.netlist, options.top)
    scan_flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    print(f"scan shift: {options.netlist}, {len(masters)} cells, {len(scan_flops)} scan flops")

    traced = {}
    problems = {}
    stitched = set()
    for chain in range(CHAINS):
        length, inverted, flops, problem = trace_chain(chain, masters, pins, loads, aliases)
        stitched.update(flops)
        if problem:
            problems[chain] = f"{length} flops traced, then {problem}"
        else:
            traced[chain] = (length, inverted)

    verdicts = simulate(options.netlist, traced, options.work, options.seed) if traced else {}

    failures = 0
    for chain in range(CHAINS):
        if chain in problems:
            print(f"chain {chain}: FAIL, {problems[chain]}")
            failures += 1
            continue
        length, inverted = traced[chain]
        polarity = ", inverting" if inverted else ""
        verdict, detail = verdicts.get(chain, ("fail", "no result from the simulation"))
        if verdict == "pass":
            print(f"chain {chain}: {length} flops{polarity}, pass")
        else:
            print(f"chain {chain}: {length} flops{polarity}, FAIL, {detail}")
            failures += 1

    loose = sorted(scan_flops - stitched)
    if loose:
        print(f"scan shift: FAIL, {len(loose)} scan flops on no chain, for example {loose[0]}")
        failures += 1

    elapsed = time.time() - started
    total = sum(length for length, _ in traced.values())
    summary = "pass" if not failures else "FAIL"
    print(f"scan shift: {summary}, {total} flops in {len(traced)} of {CHAINS} chains, {elapsed:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
