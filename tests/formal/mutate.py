#!/usr/bin/env python3
"""Write the mutated copy of one RTL unit: mutate.py MUTANT OUTPUT_FILE"""

import re
import sys
from pathlib import Path

RTL = Path(__file__).resolve().parent.parent.parent / "rtl"

# Survivors of the sign-off draw, by mutant number, and the bad inputs of the
# self-test, which do change an output. A lost reset names a register, an edit
# is a list of exact replacements.
MUTANTS = {
    "20": ("rcd_ingest", "lost_reset", "expected"),
    "30": ("rcd_peak", "lost_reset", "skip_count"),
    "97": ("rcd_cordic", "lost_reset", "turn_step"),
    "27": ("rcd_slots", "edit", [
        ("        if (close && filling_slot == 2'(i)) begin\n",
         "        if ((i == 1 ? !close : close) && filling_slot == 2'(i)) begin\n"),
    ]),
    "101": ("rcd_control", "edit", [
        ("            users_limit <= (region_limit > 3'd4) ? 3'd4 : region_limit;\n",
         ""),
        ("      cordic_start <= 1'b0;\n      case (state)\n",
         "      cordic_start <= 1'b0;\n"
         "      if (region_ready) begin\n"
         "        users_limit <= (region_limit > 3'd4) ? 3'd4 : region_limit;\n"
         "      end\n"
         "      case (state)\n"),
    ]),
    "2": ("rcd_sweep", "edit", [
        ("(state == PASS && cycle == 9'd0 && code_base != 9'd0)",
         "(state == PASS && cycle == 9'd0 && 1'b1)"),
    ]),
    "15": ("rcd_clock_gate", "edit", [
        ("    .GATE (enable),\n", "    .GATE (1'b1),\n"),
    ]),
    "20-bad": ("rcd_ingest", "lost_reset", "missing"),
    "20-bad-data": ("rcd_ingest", "lost_reset", "queue_data1"),
    "30-bad": ("rcd_peak", "lost_reset", "mean"),
    "97-bad": ("rcd_cordic", "lost_reset", "busy"),
    "27-bad": ("rcd_slots", "lost_reset", "written"),
    "101-bad": ("rcd_control", "lost_reset", "reported_count"),
    "2-bad": ("rcd_sweep", "lost_reset", "drain_left"),
    "15-bad": ("rcd_clock_gate", "edit", [
        ("    .GATE (enable),\n", "    .GATE (1'b0),\n"),
    ]),
}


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
    head = "  always_ff @(posedge clk or negedge rst_n) begin\n"
    blocks = []
    for first, line in enumerate(lines):
        if line != head:
            continue
        last = lines.index("  end\n", first)
        if any(assigned(body) == register for body in lines[first:last]):
            blocks.append((first, last))
    if len(blocks) != 1:
        fail(f"{register} is assigned in {len(blocks)} reset blocks, expected 1")
    first, last = blocks[0]
    block = lines[first + 1:last]
    if block[0] != "    if (!rst_n) begin\n":
        fail(f"the block of {register} does not open with its reset branch")
    split = next(n for n, line in enumerate(block) if line.startswith("    end else "))
    reset_lines = [line for line in block[1:split] if assigned(line) == register]
    if len(reset_lines) != 1:
        fail(f"{register} has {len(reset_lines)} reset assignments, expected 1")

    kept = [line for line in block if assigned(line) != register]
    moved = [block[split].replace("end else ", "", 1)]
    moved += [line for line in block[split + 1:] if assigned(line) in (None, register)]

    result = lines[:first + 1] + kept + lines[last:last + 1]
    result += ["\n", "  always_ff @(posedge clk) begin\n"] + moved + ["  end\n"]
    return "".join(result + lines[last + 1:])


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in MUTANTS:
        fail(f"usage: mutate.py {{{','.join(MUTANTS)}}} OUTPUT_FILE")
    module, kind, change = MUTANTS[sys.argv[1]]
    text = (RTL / f"{module}.sv").read_text()

    if kind == "lost_reset":
        text = lose_reset(text, change)
    else:
        for old, new in change:
            if text.count(old) != 1:
                fail(f"{old.strip()!r} occurs {text.count(old)} times in {module}.sv")
            text = text.replace(old, new)

    declaration = re.compile(rf"^module {module}\b", re.MULTILINE)
    if len(declaration.findall(text)) != 1:
        fail(f"no single declaration of {module}")
    text = declaration.sub(f"module {module}_mutant", text)
    Path(sys.argv[2]).write_text(text)


if __name__ == "__main__":
    main()
