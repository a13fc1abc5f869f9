"""Small PNG picture of a placed or routed rcd database: openroad -python scripts/layout_png.py IN.odb OUT.png [PATCH]

With the patch script of an ECO, its nets' wires and the spare gates that it wires are marked."""
import re
import struct
import sys
import zlib

from openroad import Design, Tech

source, target = sys.argv[1], sys.argv[2]
patch = sys.argv[3] if len(sys.argv) > 3 else None
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

WIDTH = 640
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = [[0] * WIDTH for _ in range(height)]
density = [[0.0] * WIDTH for _ in range(height)]

# Palette: background, core, macro, pin, supply strap, then ten shades of cell density
palette = [(16, 16, 24), (40, 40, 60), (200, 170, 60), (240, 40, 40), (60, 160, 220)]
palette += [(30 + 20 * step, 60 + 18 * step, 40 + 8 * step) for step in range(10)]
palette += [(250, 70, 210), (255, 255, 255), (0, 255, 255)]
SPARE = len(palette) - 3
PATCH_SPARE = len(palette) - 2
PATCH_WIRE = len(palette) - 1


def fill(box, colour):
    x1 = max(0, int(box.xMin() * scale))
    x2 = min(WIDTH - 1, int(box.xMax() * scale))
    y1 = max(0, int(box.yMin() * scale))
    y2 = min(height - 1, int(box.yMax() * scale))
    for y in range(y1, y2 + 1):
        row = pixels[height - 1 - y]
        for x in range(x1, x2 + 1):
            row[x] = colour


fill(block.getCoreArea(), 1)

# Cell density, then macros on top
pixel_area = (1 / scale) ** 2
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        continue
    x = min(WIDTH - 1, int((box.xMin() + box.xMax()) / 2 * scale))
    y = min(height - 1, int((box.yMin() + box.yMax()) / 2 * scale))
    density[height - 1 - y][x] += master.getWidth() * master.getHeight() / pixel_area
for y in range(height):
    for x in range(WIDTH):
        if density[y][x] > 0:
            pixels[y][x] = 5 + min(9, int(density[y][x] * 10))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), 2)

# Spare cells, one mark a cell
for inst in block.getInsts():
    if inst.getName().startswith("spare_"):
        box = inst.getBBox()
        x = min(WIDTH - 2, int((box.xMin() + box.xMax()) / 2 * scale))
        y = min(height - 2, int((box.yMin() + box.yMax()) / 2 * scale))
        for dy in (0, 1):
            for dx in (0, 1):
                pixels[height - 1 - y - dy][x + dx] = SPARE

# TopMetal1 supply straps, and the pins drawn larger than life
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() == "TopMetal1":
                box = wire
                x = int((box.xMin() + box.xMax()) / 2 * scale)
                for y in range(int(box.yMin() * scale), min(height, int(box.yMax() * scale))):
                    if y % 4 == 0:
                        pixels[height - 1 - y][x] = 4
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            x = int((box.xMin() + box.xMax()) / 2 * scale)
            for y in range(height - 6, height):
                pixels[y][x] = 3


# Patch: the wires of every net that it names, then the spare gates that it wires, drawn larger
if patch:
    with open(patch) as handle:
        text = handle.read()
    patch_spares = set(re.findall(r"^spare_gate\s+(\S+)", text, re.M))
    patch_nets = set(re.findall(r"\{([^{}\s]+)\}", text))
    for pair in re.findall(r"^rewire\s+\S+\s+\S+\s+(\S+)\s+(\S+)", text, re.M):
        patch_nets.update(pair)
    if not patch_spares:
        sys.exit(f"{patch}: no spare_gate line")
    # The wires come from the DEF beside the database, since odb's wire iterators crash under Python here.
    def_path = source[:-4] + ".def" if source.endswith(".odb") else ""
    if not def_path or not __import__("os").path.exists(def_path):
        sys.exit(f"{source}: no DEF beside it for the patch's wires")
    routes = {}
    with open(def_path) as handle:
        inside = False
        name = None
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words[:1] == ["-"]:
                name = words[1] if words[1] in patch_nets else None
                if name:
                    routes[name] = []
            if name:
                routes[name].append(line)
                if line.rstrip().endswith(";"):
                    name = None
    micron_def = block.getDbUnitsPerMicron()
    for name, lines in routes.items():
        for segment in re.split(r"\bNEW\b|\+ ROUTED", " ".join(lines))[1:]:
            points = []
            for x_text, y_text in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                x_value = points[-1][0] if x_text == "*" else int(x_text)
                y_value = points[-1][1] if y_text == "*" else int(y_text)
                points.append((x_value, y_value))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                steps = max(1, int(max(abs(x2 - x1), abs(y2 - y1)) * scale))
                for step in range(steps + 1):
                    x = min(WIDTH - 1, int((x1 + (x2 - x1) * step / steps) * scale))
                    y = min(height - 1, int((y1 + (y2 - y1) * step / steps) * scale))
                    pixels[height - 1 - y][x] = PATCH_WIRE
    marked = len(routes)
    for name in patch_spares:
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"{patch}: spare {name} is not in {source}")
        box = inst.getBBox()
        x = min(WIDTH - 3, int((box.xMin() + box.xMax()) / 2 * scale))
        y = min(height - 3, int((box.yMin() + box.yMax()) / 2 * scale))
        for dy in range(-2, 3):
            for dx in range(-2, 3):
                pixels[height - 1 - y - dy][x + dx] = PATCH_SPARE
    print(f"patch: wires of {marked} nets, {len(patch_spares)} spare gates marked")


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(row) for row in pixels)
image = b"\x89PNG\r\n\x1a\n"
image += chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 3, 0, 0, 0))
image += chunk(b"PLTE", b"".join(bytes(colour) for colour in palette))
image += chunk(b"IDAT", zlib.compress(raw, 9))
image += chunk(b"IEND", b"")
with open(target, "wb") as handle:
    handle.write(image)
print(f"{target}: {len(image)} bytes, {WIDTH} x {height} pixels")
if len(image) > 200_000:
    sys.exit(f"{target} is over 200 kB")
