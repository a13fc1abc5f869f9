# Maps the B7 patch (timing word 0 when V = 0) onto release 1.0's spare gates and writes the patch script.
# Run with: openroad -no_init -exit -python scripts/eco_patch_map.py BASE.odb flow/eco_b7_patch.tcl
import sys

from openroad import Design, Tech

base_odb, patch_file = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(base_odb)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def must_inst(name):
    inst = block.findInst(name)
    if inst is None:
        sys.exit("eco_patch_map: instance %s is missing" % name)
    return inst


# Free spare gates, by master
spares = {}
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith("spare_") and "_cell_" in name:
        spares.setdefault(inst.getMaster().getName(), []).append((name, centre(inst)))

# Leaves: the 36 bits of the CORDIC's x, at their registers
signals = []
for bit in range(36):
    register = must_inst("u_cordic.x\\[%d\\]$_DFFE_PN0P_" % bit)
    net = register.findITerm("Q").getNet()
    if net is None or net.getName() != "u_cordic.x\\[%d\\]" % bit:
        sys.exit("eco_patch_map: register of x[%d] does not drive u_cordic.x[%d]" % (bit, bit))
    signals.append({"net": net.getName(), "positive": True, "at": centre(register)})

# Gates that combine two signals, as (master, output positive, pins for inputs a and b and output)
# A NOR2 and an A21OI with both AND inputs on one signal give the NOR of two positive signals, a MUX2 whose select
# and A1 take the same signal gives their OR, and a NAND2 of two negative signals gives a positive OR.
pair_gates = {
    True: [
        ("sg13g2_nor2_2", False, lambda a, b, y: [("A", a), ("B", b), ("Y", y)]),
        ("sg13g2_a21oi_2", False, lambda a, b, y: [("A1", a), ("A2", a), ("B1", b), ("Y", y)]),
        ("sg13g2_mux2_1", True, lambda a, b, y: [("A0", a), ("A1", b), ("S", b), ("X", y)]),
    ],
    False: [
        ("sg13g2_nand2_2", True, lambda a, b, y: [("A", a), ("B", b), ("Y", y)]),
    ],
}

used = []
net_count = 0


def take(master, near):
    free = spares.get(master, [])
    if not free:
        return None
    best = min(free, key=lambda spare: distance(spare[1], near))
    return best


def new_net():
    global net_count
    net_count += 1
    return "b7_zero_%d" % net_count


def midpoint(a, b):
    return ((a[0] + b[0]) / 2, (a[1] + b[1]) / 2)


# Balanced tree, one level at a time: the cheapest pair of like polarity among the shallowest signals is joined on
# the nearest free gate. A signal left alone at its level goes up a level as it is.
for signal in signals:
    signal["depth"] = 0
while len(signals) > 1:
    level = min(signal["depth"] for signal in signals)
    shallow = [k for k, signal in enumerate(signals) if signal["depth"] == level]
    if len(shallow) == 1:
        signals[shallow[0]]["depth"] += 1
        continue
    best = None
    for i in shallow:
        for j in shallow:
            a, b = signals[i], signals[j]
            if j <= i or a["positive"] != b["positive"]:
                continue
            for master, positive, pins in pair_gates[a["positive"]]:
                spare = take(master, midpoint(a["at"], b["at"]))
                if spare is None:
                    continue
                cost = distance(a["at"], spare[1]) + distance(b["at"], spare[1])
                if best is None or cost < best[0]:
                    best = (cost, i, j, master, positive, pins, spare)
    if best is None:
        # Only signals of unlike polarity remain at this level: turn a negative one with an inverter.
        index = max(k for k in shallow if not signals[k]["positive"])
        signal = signals[index]
        spare = take("sg13g2_inv_2", signal["at"])
        if spare is None:
            sys.exit("eco_patch_map: no free inverter is left")
        spares["sg13g2_inv_2"].remove(spare)
        output = new_net()
        used.append((spare[0], "sg13g2_inv_2", [("A", signal["net"]), ("Y", output)], spare[1]))
        signals[index] = {"net": output, "positive": True, "at": spare[1], "depth": level}
        continue
    cost, i, j, master, positive, pins, spare = best
    spares[master].remove(spare)
    output = new_net()
    used.append((spare[0], master, pins(signals[i]["net"], signals[j]["net"], output), spare[1]))
    joined = {"net": output, "positive": positive, "at": spare[1], "depth": level + 1}
    signals = [signal for k, signal in enumerate(signals) if k not in (i, j)] + [joined]

zero = signals[0]

# Timing enable: report_pending and a non-zero x, on a MUX2 near the report's timing gates
timing_gates = ["place15991", "_193468_", "_193450_"]
for name in timing_gates:
    net = must_inst(name).findITerm("A").getNet()
    if net is None or net.getName() != "net15992":
        sys.exit("eco_patch_map: %s/A is not on net15992" % name)
near = centre(must_inst("place15991"))
spare = take("sg13g2_mux2_1", near)
if spare is None:
    sys.exit("eco_patch_map: no free MUX2 is left")
spares["sg13g2_mux2_1"].remove(spare)
if zero["positive"]:
    enable_pins = [("S", zero["net"]), ("A1", "net15992"), ("X", "b7_timing_enable")]
else:
    enable_pins = [("S", zero["net"]), ("A0", "net15992"), ("X", "b7_timing_enable")]
used.append((spare[0], "sg13g2_mux2_1", enable_pins, spare[1]))

with open(patch_file, "w") as out:
    out.write("# Generated by scripts/eco_patch_map.py from release 1.0's final database. Do not edit by hand.\n")
    out.write("# Review B7 on spare gates: the OR of the CORDIC's 36 x bits gates report_pending into the report's\n")
    out.write("# timing word, so that V = 0 (x = 0 after vectoring) gives timing word 0.\n\n")
    out.write("# Zero test of x (%s when x is non-zero)\n" % ("high" if zero["positive"] else "low"))
    for name, master, pins, at in used[:-1]:
        joined = " ".join("%s {%s}" % (pin, net) for pin, net in pins)
        out.write("spare_gate %-20s %-15s {%s}\n" % (name, master, joined))
    out.write("\n# Timing enable\n")
    name, master, pins, at = used[-1]
    joined = " ".join("%s {%s}" % (pin, net) for pin, net in pins)
    out.write("spare_gate %-20s %-15s {%s}\n" % (name, master, joined))
    out.write("\n# Report's timing gates: bits 0 and 1, and the buffer ahead of bits 2 to 15\n")
    for name in timing_gates:
        out.write("rewire %-12s A net15992 b7_timing_enable\n" % name)

print("eco_patch_map: %d spare gates, %d of them in the zero test, %d levels" % (len(used), len(used) - 1, zero["depth"]))
for name, master, pins, at in used:
    print("  %-20s %-15s (%7.1f, %7.1f)" % (name, master, at[0], at[1]))
