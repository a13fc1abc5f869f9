#!/usr/bin/env python3
"""Base layers of two GDS files compared by XOR: gds_base_compare.py BASE.gds NEW.gds [--report FILE]"""

import argparse
import collections
import concurrent.futures
import multiprocessing
import os
import sys
import time
import xml.etree.ElementTree

# Routing layers a metal-only ECO may change, by GDS layer number in sg13g2.lyp, every datatype
ROUTING_LAYERS = {
    8: "Metal1",
    19: "Via1",
    10: "Metal2",
    29: "Via2",
    30: "Metal3",
    49: "Via3",
    50: "Metal4",
    66: "Via4",
    67: "Metal5",
}

EXAMPLES = 20


def cannot_run(reason):
    print(f"gds base compare: cannot run, {reason}")
    sys.exit(1)


try:
    import klayout.db as db
except ImportError as error:
    cannot_run(f"the klayout module is missing ({error})")


def layer_names():
    """Names such as Activ.drawing from the PDK layer properties, where the PDK is installed."""
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    names = {}
    try:
        root = xml.etree.ElementTree.parse(path).getroot()
    except (OSError, xml.etree.ElementTree.ParseError):
        return names
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source") or ""
        pair = source.split("@")[0].strip().split("/")
        if name and len(pair) == 2 and pair[0].isdigit() and pair[1].isdigit():
            names.setdefault((int(pair[0]), int(pair[1])), name)
    return names


def load(path, top_name):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        cannot_run(f"{path} is missing or unreadable")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        cannot_run(f"{path} is not a readable layout ({str(error).splitlines()[0]})")
    top = layout.cell(top_name)
    if top is None:
        cannot_run(f"{path} has no cell {top_name}")
    return layout, top


def layers_present(layout, top):
    """Layer/datatype pairs holding a polygon or a text below the top cell, with their flat polygon count."""
    cells = [top] + [layout.cell(index) for index in top.called_cells()]
    present = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        polygons = db.Region(top.begin_shapes_rec(index)).count()
        texts = any(next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) is not None for cell in cells)
        if polygons or texts:
            present[(info.layer, info.datatype)] = (index, polygons, texts)
    return present


def flat_texts(layout, top, entry):
    """Texts of one layer as (string, x, y) in micrometres."""
    counts = collections.Counter()
    if entry and entry[2]:
        for text in db.Texts(top.begin_shapes_rec(entry[0])).each():
            counts[(text.string, round(text.x * layout.dbu, 6), round(text.y * layout.dbu, 6))] += 1
    return counts


def microns(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}; {box.right * dbu:.3f}, {box.top * dbu:.3f})"


# Both layouts are read once and reach the workers by fork.
inputs = {}


def compare_layer(pair):
    dbu = inputs["base"][0].dbu

    # Hierarchical XOR in one deep shape store
    store = db.DeepShapeStore()
    regions, texts = [], []
    for side in ("base", "new"):
        layout, top, layers = inputs[side]
        entry = layers.get(pair)
        if entry and entry[1]:
            scale = db.ICplxTrans(layout.dbu / dbu)
            regions.append(db.Region(top.begin_shapes_rec(entry[0]), store, scale))
        else:
            regions.append(db.Region())
        texts.append(flat_texts(layout, top, entry))

    difference = regions[0] ^ regions[1]
    examples = []
    for polygon in difference.each():
        if len(examples) == EXAMPLES:
            break
        examples.append(microns(polygon.bbox(), dbu))
    lone_texts = sorted((texts[0] - texts[1]) + (texts[1] - texts[0]))
    box = None if difference.is_empty() else microns(difference.bbox(), dbu)
    return {
        "area": difference.area() * dbu * dbu,
        "box": box,
        "examples": examples,
        "texts": (sum(texts[0].values()), sum(texts[1].values())),
        "lone_texts": lone_texts,
    }


def main():
    parser = argparse.ArgumentParser(description="XOR of two GDS files on every layer except Metal1 to Metal5 and Via1 to Via4")
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--report", help="also write the first XOR shapes of every failing layer here")
    parser.add_argument("--top", default="rcd")
    parser.add_argument("--threads", type=int, default=4, help="worker processes, one layer each at a time")
    arguments = parser.parse_args()
    started = time.time()

    base, base_top = load(arguments.base, arguments.top)
    new, new_top = load(arguments.new, arguments.top)
    inputs["base"] = (base, base_top, layers_present(base, base_top))
    inputs["new"] = (new, new_top, layers_present(new, new_top))
    base_layers, new_layers = inputs["base"][2], inputs["new"][2]
    pairs = sorted(set(base_layers) | set(new_layers))
    compared = [pair for pair in pairs if pair[0] not in ROUTING_LAYERS]
    skipped = [pair for pair in pairs if pair[0] in ROUTING_LAYERS]
    if not compared:
        cannot_run("neither file has a shape outside the routing layers")

    # Texts are compared flat in Python and take longest, so text layers go first, then the largest layers.
    def weight(pair):
        entries = [layers.get(pair, (0, 0, False)) for layers in (base_layers, new_layers)]
        return (any(entry[2] for entry in entries), sum(entry[1] for entry in entries))

    results = {}
    try:
        with concurrent.futures.ProcessPoolExecutor(max(1, arguments.threads), multiprocessing.get_context("fork")) as pool:
            order = sorted(compared, key=weight, reverse=True)
            for pair, result in zip(order, pool.map(compare_layer, order)):
                results[pair] = result
    except (concurrent.futures.process.BrokenProcessPool, RuntimeError, MemoryError) as error:
        cannot_run(f"a layer comparison stopped ({error})")

    # One line per compared layer
    names = layer_names()
    lines = [
        f"base {arguments.base}, new {arguments.new}, top cell {arguments.top}, dbu {base.dbu} um",
        "routing layers not compared: " + (" ".join(f"{layer}/{datatype}" for layer, datatype in skipped) or "none"),
        f"{'result':6}  {'layer':22} {'gds':>7} {'base shapes':>12} {'new shapes':>12} "
        f"{'base texts':>11} {'new texts':>11} {'xor um2':>14}",
    ]
    details = []
    failures = 0
    for pair in compared:
        result = results[pair]
        problems = []
        if pair not in new_layers:
            problems.append("missing in new")
        elif pair not in base_layers:
            problems.append("missing in base")
        if result["box"]:
            problems.append(f"XOR within {result['box']}")
        if result["lone_texts"]:
            string, x, y = result["lone_texts"][0]
            problems.append(f"{len(result['lone_texts'])} texts differ, first {string!r} at ({x:.3f}, {y:.3f})")
        failures += bool(problems)
        name = names.get(pair, "-")
        lines.append(f"{'FAIL' if problems else 'PASS':6}  {name:22} {pair[0]:>3}/{pair[1]:<3} "
                     f"{base_layers.get(pair, (0, 0))[1]:12} {new_layers.get(pair, (0, 0))[1]:12} "
                     f"{result['texts'][0]:11} {result['texts'][1]:11} {result['area']:14.6f}"
                     + ("  " + ", ".join(problems) if problems else ""))
        details += [f"{name} {pair[0]}/{pair[1]} XOR shape {box}" for box in result["examples"]]
        details += [f"{name} {pair[0]}/{pair[1]} text {string!r} at ({x:.3f}, {y:.3f}) in one file only"
                    for string, x, y in result["lone_texts"][:EXAMPLES]]

    lines.append(f"gds base compare: {len(compared)} layers compared, {failures} differ, "
                 f"{len(skipped)} routing layers skipped, {arguments.threads} threads, {time.time() - started:.0f} s")
    lines.append("GDS BASE LAYERS: " + ("DIFFER" if failures else "SAME"))
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines[:-1] + details + lines[-1:]) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
