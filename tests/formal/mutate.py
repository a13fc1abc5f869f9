#!/usr/bin/env python3
"""Write the mutated copy of one RTL unit: mutate.py MUTANT OUTPUT_FILE

mutate.py --units OUTPUT_DIR writes the units that the proofs read, with
every clock gate turned into a load enable.
"""

import re
import sys
from pathlib import Path

RTL = Path(__file__).resolve().parent.parent.parent / "rtl"

# Survivors of the sign-off draw, by mutant number, and the bad inputs of the
# self-test, which do change an output. A lost reset names a register, an edit
# is a list of exact replacements.
MUTANTS = {
    "2": ("rcd_sweep", "edit", [
        ("(state == PASS && cycle == 9'd0 && code_base != 9'd0)",
         "(state == PASS && cycle == 9'd0 && 1'b1)"),
    ]),
    "8": ("rcd_peak", "edit", [
        ("done <= data_valid[RD_LATENCY-1] && index == 8'd255;",
         "done <= 1'b1 && index == 8'd255;"),
    ]),
    "25": ("rcd_slots", "edit", [
        ("        if (close && filling_slot == 2'(i)) begin\n",
         "        if ((i == 1 ? !close : close) && filling_slot == 2'(i)) begin\n"),
    ]),
    "94": ("rcd_metric_store", "edit", [
        ("rd_en | macro_enable | macro_read;", "rd_en | macro_enable | 1'b1;"),
        ("      if (macro_read) begin\n", "      if (1'b1) begin\n"),
    ]),
    "96": ("rcd_cordic", "lost_reset", "turn_step"),
    "99": ("rcd_control", "edit", [
        ("            users_limit <= (region_limit > 3'd4) ? 3'd4 : region_limit;\n",
         ""),
        ("      cordic_start <= 1'b0;\n      case (state)\n",
         "      cordic_start <= 1'b0;\n"
         "      if (region_ready) begin\n"
         "        users_limit <= (region_limit > 3'd4) ? 3'd4 : region_limit;\n"
         "      end\n"
         "      case (state)\n"),
    ]),
    "20": ("rcd_ingest", "lost_reset", "expected"),
    "30": ("rcd_peak", "lost_reset", "skip_count"),
    "2-bad": ("rcd_sweep", "lost_reset", "drain_left"),
    "8-bad": ("rcd_peak", "lost_reset", "done"),
    "25-bad": ("rcd_slots", "lost_reset", "written"),
    "94-bad": ("rcd_metric_store", "edit", [
        ("      if (macro_read) begin\n", "      if (1'b0) begin\n"),
    ]),
    "96-bad": ("rcd_cordic", "lost_reset", "busy"),
    "99-bad": ("rcd_control", "lost_reset", "reported_count"),
    "20-bad": ("rcd_ingest", "lost_reset", "missing"),
    "20-bad-data": ("rcd_ingest", "lost_reset", "queue_data1"),
    "30-bad": ("rcd_peak", "lost_reset", "mean"),
}


GATE = re.compile(
    r"^\s*rcd_clock_gate (\w+) \(\n"
    r"\s*\.clk\s*\(clk\),\n"
    r"\s*\.enable\s*\(([\w\[\]]+)\),\n"
    r"\s*\.test_enable\s*\((\w+)\),\n"
    r"\s*\.gated_clk\s*\(([\w\[\]]+)\)\n"
    r"\s*\);\n", re.MULTILINE)


def fail(message):
    sys.exit(f"mutate.py: {message}")


def assigned(line):
    match = re.match(r"\s*(\w+)(\[.*\])?\s*<=\s", line)
    if not match or match.group(1) in ("if", "for", "case", "else"):
        return None
    return match.group(1)


def lose_reset(text, register):
    """Move one register out of its reset block into a block with no reset.

    The register keeps its next-state logic and loads it during reset too,
    which is how the sign-off mutant ties the flop's reset pin inactive.
    """
    lines = text.splitlines(keepends=True)
    blocks = []
    for first, line in enumerate(lines):
        head = re.match(r"(\s*)always_ff @\(posedge clk or negedge rst_n\) begin\n", line)
        if not head:
            continue
        indent = head.group(1)
        last = lines.index(f"{indent}end\n", first)
        if any(assigned(body) == register for body in lines[first:last]):
            blocks.append((first, last, indent))
    if len(blocks) != 1:
        fail(f"{register} is assigned in {len(blocks)} reset blocks, expected 1")
    first, last, indent = blocks[0]
    block = lines[first + 1:last]
    if block[0] != f"{indent}  if (!rst_n) begin\n":
        fail(f"the block of {register} does not open with its reset branch")
    split = next(n for n, line in enumerate(block) if line.startswith(f"{indent}  end else "))
    reset_lines = [line for line in block[1:split] if assigned(line) == register]
    if len(reset_lines) != 1:
        fail(f"{register} has {len(reset_lines)} reset assignments, expected 1")

    kept = [line for line in block if assigned(line) != register]
    moved = [block[split].replace("end else ", "", 1)]
    moved += [line for line in block[split + 1:] if assigned(line) in (None, register)]

    result = lines[:first + 1] + kept + lines[last:last + 1]
    result += ["\n", f"{indent}always_ff @(posedge clk) begin\n"] + moved + [f"{indent}end\n"]
    return "".join(result + lines[last + 1:])


def ungate(text):
    """Turn every clock gate of a unit into a load enable on clk.

    The kit cell latches its enable while clk is low, so a register behind it
    loads at a clk edge exactly when enable or test_enable was high before the
    edge. The proofs run on one clock, and there a register on a gated clock
    would load at every step.
    """
    # Gates of a whole unit's clock, as at the top, stay in place.
    gates = {}
    for match in GATE.finditer(text):
        clock = match.group(4)
        if f"always_ff @(posedge {clock} " in text:
            gates[clock] = f"{match.group(2)} || {match.group(3)}"
            text = text.replace(match.group(0), "")

    lines = text.splitlines(keepends=True)
    result = []
    blocks = 0
    pending = None
    for line in lines:
        head = re.match(r"(\s*)always_ff @\(posedge ([\w\[\]]+) or negedge rst_n\) begin\n", line)
        if head and head.group(2) in gates:
            indent = head.group(1) + "  "
            pending = (indent, gates[head.group(2)])
            line = line.replace(f"posedge {head.group(2)} ", "posedge clk ")
            blocks += 1
        elif pending and line.startswith(pending[0] + "end else "):
            indent, enable = pending
            result.append(f"{indent}end else if (!({enable})) begin\n")
            pending = None
        result.append(line)
    if pending or blocks < len(gates):
        fail("a gated register block has no reset branch")
    text = "".join(result)
    for clock in gates:
        if re.search(rf"posedge {re.escape(clock)}\b", text):
            fail(f"{clock} still clocks a register")
    return text


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--units":
        output = Path(sys.argv[2])
        output.mkdir(parents=True, exist_ok=True)
        for source in sorted(RTL.glob("*.sv")):
            (output / source.name).write_text(ungate(source.read_text()))
        return
    if len(sys.argv) != 3 or sys.argv[1] not in MUTANTS:
        fail(f"usage: mutate.py {{{','.join(MUTANTS)}}} OUTPUT_FILE, or --units OUTPUT_DIR")
    module, kind, change = MUTANTS[sys.argv[1]]
    text = (RTL / f"{module}.sv").read_text()

    # Edits match the RTL as written, a lost reset needs the ungated blocks.
    if kind == "edit":
        for old, new in change:
            if text.count(old) != 1:
                fail(f"{old.strip()!r} occurs {text.count(old)} times in {module}.sv")
            text = text.replace(old, new)
    text = ungate(text)
    if kind == "lost_reset":
        text = lose_reset(text, change)

    declaration = re.compile(rf"^module {module}\b", re.MULTILINE)
    if len(declaration.findall(text)) != 1:
        fail(f"no single declaration of {module}")
    text = declaration.sub(f"module {module}_mutant", text)
    Path(sys.argv[2]).write_text(text)


if __name__ == "__main__":
    main()
