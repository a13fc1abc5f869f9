#!/usr/bin/env python3
"""Wire resistance and capacitance per micron, fitted to the extraction of a routed layout of the rcd block.

usage: wire_rc_fit.py --run N --def FINAL.def --spef FINAL.spef [--spef-slow S.spef] [--spef-fast F.spef]
                      --tech-lef TECH.lef --platform-rc setRC.tcl --out flow/wire_rc.tcl --report REPORT.txt
       wire_rc_fit.py --selftest

For every routed net the DEF gives the wire length per routing layer (the sum of the centre-line segment lengths;
vias are counted per cut layer, not as length) and the net's class (clock for USE CLOCK, signal otherwise). The
SPEF gives the net's total capacitance (the D_NET value: ground and coupling capacitance, coupling reduced to ground
with factor 1 as OpenSTA reads it; the IHP SG13G2 extraction writes no pin capacitance, and the script checks that
the D_NET value equals the sum of the listed capacitors) and the sum of its resistors. Least squares then gives,
per class,
    C_total = c_wire * length + c_pin * pins
    R_sum   = r_wire * length + r_via * vias
and per routing layer (all nets) the same with one length and one via count per layer. The results are written as
set_layer_rc / set_wire_rc commands for the parasitics estimates of placement, clock-tree synthesis and global
routing, with the via resistances of the routed cuts from the same fit and the others kept from the platform's
setRC.tcl.

Anything the script cannot read fails the run (exit 1): a missing file, an unknown unit, an unparsed DEF or SPEF
statement, too many nets of the DEF missing from the SPEF. --selftest builds small layouts with known wire
parasitics, checks that the fit recovers them and that each deliberately bad input makes the script exit 1.
"""
import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from dataclasses import dataclass, field

import numpy as np

# Fraction of routed DEF nets that may be absent from the SPEF (and SPEF nets absent from the DEF) before the
# script refuses the pair as not belonging together.
MAX_UNMATCHED = 0.001
# A per-layer coefficient is taken from the regression only if its layer carries at least this share of the
# routed length and its standard error is below this share of its value; otherwise the layer's value is the
# per-length fit scaled by the tech LEF's ratios.
MIN_LAYER_SHARE = 0.005
MAX_RELATIVE_SE = 0.05
MAX_CONDITION = 1000.0
# Length bins (um) for the residual table, to show the bias on short nets.
LENGTH_BINS = (0.0, 10.0, 30.0, 100.0, 300.0, math.inf)
CLASSES = ("clock", "signal")
# Layers the generated file sets; the flow routes signals and clocks on Metal2 to Metal5 (Metal1 for pin access).
ESTIMATE_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")


class FitError(Exception):
    """An input the script cannot use; the run fails with this message."""


# --------------------------------------------------------------------------------------------------------------
# Tech LEF: routing layers (width, sheet resistance, area and edge capacitance), cut layers and via masters.

@dataclass
class Layer:
    name: str
    kind: str
    width: float = 0.0
    rpersq: float = 0.0
    cpersq: float = 0.0
    edgecap: float = 0.0
    resistance: float = 0.0

    def lef_r(self):
        """Wire resistance of a minimum-width wire, ohm/um."""
        return self.rpersq / self.width

    def lef_c(self):
        """Wire capacitance of a minimum-width wire from the LEF's area and edge terms, pF/um."""
        return self.cpersq * self.width + 2.0 * self.edgecap


def read_tech_lef(path):
    layers = {}
    order = []
    vias = {}
    layer = None
    via = None
    skip = None         # name of a block that holds no layer data (VIARULE, SITE, ...), until its END
    with open(path) as lef:
        statements = (part for raw in lef for part in raw.split("#", 1)[0].split(";"))
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            key = words[0].upper()
            if skip is not None:
                if key == "END" and len(words) > 1 and words[1] == skip:
                    skip = None
                continue
            if via is not None:
                if key == "END" and len(words) > 1 and words[1] == via[0]:
                    vias[via[0]] = via[1]
                    via = None
                elif key == "LAYER":
                    via[1].append(words[1])
                continue
            if layer is not None:
                if key == "END" and len(words) > 1 and words[1] == layer.name:
                    layer = None
                elif key == "TYPE":
                    layer.kind = words[1].upper()
                elif key == "WIDTH" and len(words) == 2:
                    layer.width = float(words[1])
                elif key == "RESISTANCE" and len(words) >= 3 and words[1].upper() == "RPERSQ":
                    layer.rpersq = float(words[2])
                elif key == "RESISTANCE" and len(words) == 2:
                    layer.resistance = float(words[1])
                elif key == "CAPACITANCE" and len(words) >= 3 and words[1].upper() == "CPERSQDIST":
                    layer.cpersq = float(words[2])
                elif key == "EDGECAPACITANCE":
                    layer.edgecap = float(words[1])
                continue
            if key in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) >= 2:
                skip = words[1]
            elif key == "LAYER" and len(words) == 2:
                if words[1] in layers:
                    raise FitError(f"{path}: layer {words[1]} is defined twice")
                layer = Layer(words[1], "")
                layers[layer.name] = layer
                order.append(layer.name)
            elif key == "VIA" and len(words) >= 2:
                via = (words[1], [])
    routing = [name for name in order if layers[name].kind == "ROUTING"]
    if not routing:
        raise FitError(f"{path}: no routing layers")
    for name in routing:
        if layers[name].width <= 0 or layers[name].rpersq <= 0:
            raise FitError(f"{path}: routing layer {name} has no WIDTH or RESISTANCE RPERSQ")
    return layers, routing, vias


# --------------------------------------------------------------------------------------------------------------
# DEF: routed length per layer, via cuts per cut layer, pins and class of every net.

@dataclass
class DefNet:
    name: str
    use: str = "SIGNAL"
    pins: int = 0
    length: dict = field(default_factory=dict)   # routing layer -> DBU
    cuts: dict = field(default_factory=dict)     # cut layer -> count
    routed: bool = False
    box: list = field(default_factory=lambda: [math.inf, math.inf, -math.inf, -math.inf])  # of the route's points

    def hpwl(self):
        """Half perimeter of the route's bounding box, DBU; close to the pins' for routes that end on pins."""
        return (self.box[2] - self.box[0]) + (self.box[3] - self.box[1]) if self.routed else 0


def def_tokens(lines):
    for line in lines:
        yield from line.split()


VIA_ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefReader:
    """Reads the NETS section of a DEF; every token of a net statement must be understood."""

    def __init__(self, path, layers, routing, lef_vias):
        self.path = path
        self.layers = layers
        self.routing = routing
        self.cut_of = {}           # via name -> (cut layer, bottom routing layer, top routing layer)
        for name, via_layers in lef_vias.items():
            self.add_via(name, via_layers)

    def add_via(self, name, via_layers):
        cuts = [n for n in via_layers if n in self.layers and self.layers[n].kind == "CUT"]
        metals = [n for n in via_layers if n in self.routing]
        if len(cuts) == 1 and len(metals) == 2:
            low, high = sorted(metals, key=self.routing.index)
            self.cut_of[name] = (cuts[0], low, high)

    def read(self):
        units = None
        nets = {}
        declared = None
        with open(self.path) as handle:
            lines = iter(handle)
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "VIAS":
                    self.read_vias(lines)
                elif words[0] == "NETS":
                    declared = int(words[1])
                    if units is None:
                        raise FitError(f"{self.path}: NETS before UNITS DISTANCE MICRONS")
                    self.read_nets(lines, nets)
                    break
        if units is None:
            raise FitError(f"{self.path}: no UNITS DISTANCE MICRONS statement")
        if declared is None:
            raise FitError(f"{self.path}: no NETS section")
        if len(nets) != declared:
            raise FitError(f"{self.path}: NETS declares {declared} nets, the section has {len(nets)}")
        return units, nets

    def read_vias(self, lines):
        text = []
        for line in lines:
            if line.strip().startswith("END VIAS"):
                break
            text.append(line)
        for statement in " ".join(text).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            if "LAYERS" in words:
                at = words.index("LAYERS")
                self.add_via(words[1], words[at + 1:at + 4])
            else:
                self.add_via(words[1], [words[i + 1] for i, w in enumerate(words[:-1]) if w in ("RECT", "POLYGON")])

    def read_nets(self, lines, nets):
        statement = []
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("END NETS"):
                if statement:
                    raise FitError(f"{self.path}: unterminated net statement before END NETS")
                return
            for token in stripped.split():
                if token == ";":
                    net = self.parse_net(statement)
                    if net.name in nets:
                        raise FitError(f"{self.path}: net {net.name} appears twice")
                    nets[net.name] = net
                    statement = []
                else:
                    statement.append(token)
        raise FitError(f"{self.path}: NETS section has no END NETS")

    def parse_net(self, tokens):
        if len(tokens) < 2 or tokens[0] != "-":
            raise FitError(f"{self.path}: unparsed net statement starting {' '.join(tokens[:6])!r}")
        net = DefNet(tokens[1])
        i = 2
        while i < len(tokens) and tokens[i] == "(":
            if i + 3 >= len(tokens) or tokens[i + 3] != ")":
                raise FitError(f"{self.path}: net {net.name}: unparsed pin {' '.join(tokens[i:i + 4])!r}")
            net.pins += 1
            i += 4
        while i < len(tokens):
            if tokens[i] != "+":
                raise FitError(f"{self.path}: net {net.name}: unparsed token {tokens[i]!r}")
            key = tokens[i + 1]
            if key == "USE":
                net.use = tokens[i + 2]
                i += 3
            elif key in ("SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "FIXEDBUMP"):
                i += 3
            elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                i = self.parse_wiring(net, tokens, i + 2)
            else:
                # NONDEFAULTRULE (wider clock wires), SHIELDNET, VPIN, SUBNET and the rest change what a
                # micron of wire is; the fit does not model them.
                raise FitError(f"{self.path}: net {net.name}: + {key} is not modelled")
        if net.use in ("POWER", "GROUND", "ANALOG"):
            raise FitError(f"{self.path}: net {net.name}: USE {net.use} in NETS is not modelled")
        return net

    def parse_wiring(self, net, tokens, i):
        """Parses one wiring statement (paths joined by NEW) from tokens[i]; returns the index after it."""
        net.routed = True
        while True:
            layer = tokens[i]
            if layer not in self.routing:
                raise FitError(f"{self.path}: net {net.name}: unknown routing layer {layer!r}")
            i += 1
            last = None
            while i < len(tokens) and tokens[i] not in ("NEW", "+"):
                token = tokens[i]
                if token == "(":
                    close = tokens.index(")", i)
                    values = tokens[i + 1:close]
                    if len(values) not in (2, 3):
                        raise FitError(f"{self.path}: net {net.name}: unparsed point {' '.join(values)!r}")
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if last is not None:
                        if x != last[0] and y != last[1]:
                            raise FitError(f"{self.path}: net {net.name}: non-orthogonal segment on {layer}")
                        net.length[layer] = net.length.get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
                    last = (x, y)
                    box = net.box
                    box[0], box[1], box[2], box[3] = min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)
                    i = close + 1
                elif token == "RECT":
                    # A patch of metal at a pin access point: neither length nor via.
                    if tokens[i + 1] != "(" or tokens[i + 6] != ")":
                        raise FitError(f"{self.path}: net {net.name}: unparsed RECT")
                    i += 7
                elif token in ("MASK", "STYLE", "TAPERRULE"):
                    i += 2
                elif token == "TAPER":
                    i += 1
                elif token == "VIRTUAL":
                    # A virtual connection carries no metal; the next point starts a new piece.
                    last = None
                    i += 1
                elif token in self.cut_of:
                    if last is None:
                        raise FitError(f"{self.path}: net {net.name}: via {token} without a point")
                    cut, low, high = self.cut_of[token]
                    if layer not in (low, high):
                        raise FitError(f"{self.path}: net {net.name}: via {token} is not on {layer}")
                    net.cuts[cut] = net.cuts.get(cut, 0) + 1
                    # A path continuing after a via continues on the via's other layer.
                    layer = high if layer == low else low
                    i += 1
                    if i < len(tokens) and tokens[i] in VIA_ORIENTATIONS:
                        i += 1
                else:
                    raise FitError(f"{self.path}: net {net.name}: unparsed wiring token {token!r}")
            if i < len(tokens) and tokens[i] == "NEW":
                i += 1
                continue
            return i


# --------------------------------------------------------------------------------------------------------------
# SPEF: total capacitance, sum of resistors and connection count of every net.

@dataclass
class SpefNet:
    c_total: float        # pF
    c_listed: float       # pF, sum of the *CAP entries
    r_sum: float          # kOhm
    conns: int


C_UNITS = {"PF": 1.0, "FF": 1e-3}
R_UNITS = {"OHM": 1e-3, "KOHM": 1.0}
SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*NAME_MAP", "*PORTS",
               "*POWER_NETS", "*GROUND_NETS"}


def spef_value(text, path, number):
    if ":" in text:
        raise FitError(f"{path}:{number}: min:typ:max triplets are not read")
    return float(text)


def read_spef(path):
    """Returns (header dict, {net name: SpefNet}); names have their escapes removed."""
    names = {}
    header = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            first = words[0]
            if net is not None:
                if first == "*END":
                    nets[name] = SpefNet(net.c_total * header["c_scale"], net.c_listed * header["c_scale"],
                                         net.r_sum * header["r_scale"], net.conns)
                    net = None
                elif first in ("*CONN", "*CAP", "*RES"):
                    section = first
                elif first == "*INDUC":
                    section = first          # inductance is not part of the fit
                elif section == "*CONN" and first in ("*I", "*P"):
                    net.conns += 1
                elif section == "*CONN" and first == "*N":
                    pass                     # internal node coordinates
                elif section == "*CAP" and len(words) in (3, 4):
                    net.c_listed += spef_value(words[-1], path, number)     # ground (3 fields) or coupling (4)
                elif section == "*RES" and len(words) == 4:
                    net.r_sum += spef_value(words[3], path, number)
                elif section == "*INDUC" and len(words) == 4:
                    pass
                else:
                    raise FitError(f"{path}:{number}: unparsed line in net {name}: {line.strip()!r}")
                continue
            if first == "*D_NET":
                if "c_scale" not in header or "r_scale" not in header:
                    raise FitError(f"{path}:{number}: *D_NET before *C_UNIT and *R_UNIT")
                name = names.get(words[1], words[1]).replace("\\", "")
                if name in nets:
                    raise FitError(f"{path}:{number}: net {name} appears twice")
                # Sums in the file's units until *END scales them.
                net = SpefNet(spef_value(words[2], path, number), 0.0, 0.0, 0)
                section = None
            elif first in ("*C_UNIT", "*R_UNIT"):
                table = C_UNITS if first == "*C_UNIT" else R_UNITS
                if len(words) != 3 or words[2].upper() not in table:
                    raise FitError(f"{path}:{number}: unknown unit {line.strip()!r}")
                key = "c_scale" if first == "*C_UNIT" else "r_scale"
                header[key] = float(words[1]) * table[words[2].upper()]
                header[first] = " ".join(words[1:])
            elif first == "*DESIGN_FLOW":
                header["pin_cap_none"] = '"PIN_CAP NONE"' in line
                section = None
            elif first in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = first
            elif first in SPEF_HEADER:
                section = None
            elif section == "*NAME_MAP" and first.startswith("*") and len(words) == 2:
                names[first] = words[1]
            elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                pass
            elif section in ("*POWER_NETS", "*GROUND_NETS"):
                pass
            elif first in ("*R_NET", "*D_PNET", "*R_PNET"):
                raise FitError(f"{path}:{number}: {first} (reduced or physical nets) is not read")
            else:
                raise FitError(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
    if net is not None:
        raise FitError(f"{path}: net {name} has no *END")
    if not nets:
        raise FitError(f"{path}: no *D_NET")
    return header, nets


# --------------------------------------------------------------------------------------------------------------
# Matching and fitting

def match(def_nets, spef_nets, def_path, spef_path):
    """Pairs routed DEF nets with SPEF nets by name (escapes removed); fails if too many are unmatched."""
    by_name = {}
    for net in def_nets.values():
        key = net.name.replace("\\", "")
        if key in by_name:
            raise FitError(f"{def_path}: nets {by_name[key].name} and {net.name} differ only in escapes")
        by_name[key] = net
    routed = [key for key, net in by_name.items() if net.routed]
    if not routed:
        raise FitError(f"{def_path}: no routed nets")
    missing = [key for key in routed if key not in spef_nets]
    extra = [key for key in spef_nets if key not in by_name]
    if len(missing) == len(routed):
        raise FitError(f"{spef_path}: none of the {len(routed)} routed nets of {def_path} is in it")
    if len(missing) > MAX_UNMATCHED * len(routed):
        raise FitError(f"{spef_path}: {len(missing)} of {len(routed)} routed nets of the DEF are missing "
                       f"(allowed {MAX_UNMATCHED:.1%}), e.g. {missing[:5]}")
    if len(extra) > MAX_UNMATCHED * len(spef_nets):
        raise FitError(f"{spef_path}: {len(extra)} of its {len(spef_nets)} nets are not in the DEF, e.g. {extra[:5]}")
    pairs = [(by_name[key], spef_nets[key]) for key in routed if key in spef_nets]
    return pairs, missing, extra


@dataclass
class Fit:
    names: list
    coef: np.ndarray
    se: np.ndarray
    condition: float
    predicted: np.ndarray
    actual: np.ndarray

    def relative_errors(self):
        return (self.predicted - self.actual) / self.actual

    def quality(self, mask=None):
        errors = self.relative_errors()
        if mask is not None:
            errors = errors[mask]
        errors = np.abs(errors[np.isfinite(errors)])
        return float(np.median(errors)), float(np.percentile(errors, 90))


def least_squares(columns, names, actual):
    """Least squares without intercept; standard errors from the residual variance."""
    x = np.column_stack(columns)
    norms = np.linalg.norm(x, axis=0)
    if np.any(norms == 0):
        raise FitError(f"regression on {names}: a column is all zero")
    coef = np.linalg.lstsq(x, actual, rcond=None)[0]
    condition = float(np.linalg.cond(x / norms))
    residual = actual - x @ coef
    dof = max(len(actual) - len(names), 1)
    covariance = np.linalg.pinv(x.T @ x) * float(residual @ residual) / dof
    return Fit(names, coef, np.sqrt(np.abs(np.diag(covariance))), condition, x @ coef, actual)


def net_arrays(pairs, routing, cut_layers, units):
    lengths = {layer: np.array([d.length.get(layer, 0) / units for d, _ in pairs]) for layer in routing}
    cuts = {cut: np.array([float(d.cuts.get(cut, 0)) for d, _ in pairs]) for cut in cut_layers}
    return {
        "clock": np.array([d.use == "CLOCK" for d, _ in pairs]),
        "length": sum(lengths.values()),
        "lengths": lengths,
        "cuts": cuts,
        "vias": sum(cuts.values()) if cuts else np.zeros(len(pairs)),
        "pins": np.array([float(d.pins) for d, _ in pairs]),
        "hpwl": np.array([d.hpwl() / units for d, _ in pairs]),
        "conns": np.array([float(s.conns) for _, s in pairs]),
        "c": np.array([s.c_total for _, s in pairs]),
        "c_listed": np.array([s.c_listed for _, s in pairs]),
        "r": np.array([s.r_sum for _, s in pairs]),
    }


def class_fits(data, mask):
    length, pins, vias = data["length"][mask], data["pins"][mask], data["vias"][mask]
    c, r = data["c"][mask], data["r"][mask]
    weighted = c > 0
    return {
        "c": least_squares([length, pins], ["c_wire", "c_pin"], c),
        "r": least_squares([length, vias], ["r_wire", "r_via"], r),
        "r_only": least_squares([length], ["r_eff"], r),
        # Alternatives for the report: C on length alone, and weighted by 1/C (each net's relative error counts
        # equally instead of the long nets' absolute error).
        "c_only": least_squares([length], ["c_wire"], c),
        "c_relative": least_squares([length[weighted] / c[weighted], pins[weighted] / c[weighted]],
                                    ["c_wire", "c_pin"], np.ones(int(weighted.sum()))),
    }


def layer_fits(data, mask, routing, cut_layers):
    total = data["length"][mask].sum()
    used = [layer for layer in routing if data["lengths"][layer][mask].sum() > MIN_LAYER_SHARE * total]
    cuts = [cut for cut in cut_layers if data["cuts"][cut][mask].sum() > 0]
    c_fit = least_squares([data["lengths"][l][mask] for l in used] + [data["pins"][mask]],
                          used + ["pin"], data["c"][mask])
    r_fit = least_squares([data["lengths"][l][mask] for l in used] + [data["cuts"][v][mask] for v in cuts],
                          used + cuts, data["r"][mask])
    return used, cuts, c_fit, r_fit


# --------------------------------------------------------------------------------------------------------------
# Output

def placeholder(path):
    """Paths as the generated file may show them: repository-relative, the platform, or the build folder."""
    full = os.path.abspath(path)
    repo = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if full.startswith(repo + os.sep):
        return os.path.relpath(full, repo)
    match_platform = re.search(r"/platforms/[^/]+/(.*)$", full)
    if match_platform:
        return "$PLATFORM_DIR/" + match_platform.group(1)
    return "build/rcd/" + os.path.basename(full)


def command_line(args):
    parts = ["$PYTHON_EXE", "scripts/wire_rc_fit.py", "--run", args.run]
    for option in ("def_file", "spef", "spef_slow", "spef_fast", "tech_lef", "platform_rc", "out", "report"):
        value = getattr(args, option)
        if value:
            parts += ["--" + option.replace("_file", "").replace("_", "-"), placeholder(value)]
    return " ".join(parts)


def read_platform_vias(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*set_layer_rc\s+-via\s+", line):
                lines.append(line.strip())
    if not lines:
        raise FitError(f"{path}: no set_layer_rc -via commands")
    return lines


def fmt(value):
    return f"{value:.5E}"


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def run(args):
    layers, routing, lef_vias = read_tech_lef(args.tech_lef)
    cut_layers = [name for name in layers if layers[name].kind == "CUT"]
    platform_vias = read_platform_vias(args.platform_rc)
    absent = [layer for layer in ESTIMATE_LAYERS if layer not in routing]
    if absent:
        raise FitError(f"{args.tech_lef}: no routing layer {', '.join(absent)}")
    units, def_nets = DefReader(args.def_file, layers, routing, lef_vias).read()
    header, spef_nets = read_spef(args.spef)
    pairs, missing, extra = match(def_nets, spef_nets, args.def_file, args.spef)
    cut_layers = [cut for cut in cut_layers if any(d.cuts.get(cut) for d, _ in pairs)]
    data = net_arrays(pairs, routing, cut_layers, units)

    # The D_NET value must be the listed ground and coupling capacitance; otherwise it holds pin capacitance
    # (or something else) that the model would mistake for wire.
    gap = np.abs(data["c"] - data["c_listed"]) > 1e-3 * np.abs(data["c"]) + 1e-9
    if gap.sum() > MAX_UNMATCHED * len(pairs):
        raise FitError(f"{args.spef}: on {gap.sum()} nets the D_NET capacitance differs from the sum of its "
                       f"*CAP entries; pin capacitance convention unknown")
    pin_mismatch = int((data["pins"] != data["conns"]).sum())
    if pin_mismatch > MAX_UNMATCHED * len(pairs):
        raise FitError(f"{args.spef}: {pin_mismatch} nets have another pin count than in the DEF")

    out = []        # report lines
    say = out.append
    say(f"Wire RC fit to run {args.run}: {command_line(args)}")
    say(f"DEF nets {len(def_nets)}, routed {sum(n.routed for n in def_nets.values())}, matched in the SPEF "
        f"{len(pairs)}; routed DEF nets missing from the SPEF {len(missing)}, SPEF nets not in the DEF {len(extra)}")
    say(f"SPEF units {header.get('*C_UNIT')} / {header.get('*R_UNIT')}; PIN_CAP NONE "
        f"{'yes' if header.get('pin_cap_none') else 'no'}; D_NET value = sum of *CAP entries on "
        f"{len(pairs) - int(gap.sum())} of {len(pairs)} nets, so no pin capacitance is subtracted")
    say(f"pin count DEF vs SPEF *CONN differs on {pin_mismatch} nets")

    # Usage of the layers by class.
    say("")
    say("Layer usage, % of routed length (vias per 100 um):")
    usage = {}
    for cls in CLASSES:
        mask = data["clock"] if cls == "clock" else ~data["clock"]
        total = data["length"][mask].sum()
        usage[cls] = {layer: percent(data["lengths"][layer][mask].sum(), total) for layer in routing}
        shares = "  ".join(f"{layer} {usage[cls][layer]:5.1f}" for layer in routing if usage[cls][layer] > 0)
        vias = "  ".join(f"{cut} {100 * data['cuts'][cut][mask].sum() / total:.1f}" for cut in cut_layers)
        say(f"  {cls:6s} {int(mask.sum()):6d} nets, {total / 1000:9.1f} mm: {shares}")
        say(f"  {'':6s} vias {vias}")

    # Per-class fits.
    fits = {}
    say("")
    say("Per-class fit, C_total = c_wire*length + c_pin*pins, R_sum = r_wire*length + r_via*vias")
    for cls in CLASSES + ("all",):
        mask = data["clock"] if cls == "clock" else ~data["clock"] if cls == "signal" else np.ones_like(data["clock"])
        if mask.sum() < 3:
            raise FitError(f"too few {cls} nets to fit ({int(mask.sum())})")
        fits[cls] = class_fits(data, mask)
        cf, rf, ro = fits[cls]["c"], fits[cls]["r"], fits[cls]["r_only"]
        say(f"  {cls:6s} c_wire {fmt(cf.coef[0])} pF/um (se {cf.se[0] / cf.coef[0]:.1%}), c_pin {cf.coef[1] * 1e3:.3f} fF;"
            f" r_wire {fmt(rf.coef[0])} kOhm/um, r_via {rf.coef[1] * 1e3:.2f} ohm;"
            f" r with vias folded in {fmt(ro.coef[0])} kOhm/um")
        say(f"  {'':6s} other C fits: length only c_wire {fmt(fits[cls]['c_only'].coef[0])};"
            f" weighted by 1/C c_wire {fmt(fits[cls]['c_relative'].coef[0])}, c_pin"
            f" {fits[cls]['c_relative'].coef[1] * 1e3:.3f} fF")
        c_med, c_p90 = cf.quality()
        r_med, r_p90 = rf.quality()
        say(f"  {'':6s} |relative error| C median {c_med:.1%} p90 {c_p90:.1%}; R median {r_med:.1%} p90 {r_p90:.1%};"
            f" condition {cf.condition:.1f} / {rf.condition:.1f}")
    say("  Signed relative error (predicted - extracted) / extracted by routed length: median (p10, p90):")
    for cls in CLASSES:
        mask = data["clock"] if cls == "clock" else ~data["clock"]
        length = data["length"][mask]
        c_err = fits[cls]["c"].relative_errors()
        r_err = fits[cls]["r"].relative_errors()
        for low, high in zip(LENGTH_BINS, LENGTH_BINS[1:]):
            in_bin = (length >= low) & (length < high)
            if in_bin.sum() == 0:
                continue
            c_bin, r_bin = c_err[in_bin], r_err[in_bin]
            say(f"    {cls:6s} {low:5.0f}-{high:<5.0f} um {int(in_bin.sum()):6d} nets: C {np.median(c_bin):+7.1%}"
                f" ({np.percentile(c_bin, 10):+.0%}, {np.percentile(c_bin, 90):+.0%})  R {np.median(r_bin):+6.1%}"
                f" ({np.percentile(r_bin, 10):+.1%}, {np.percentile(r_bin, 90):+.1%})")
    # The estimators measure Steiner trees, not routes: the detour of the routes sets how far per-routed-micron
    # values under-estimate there. Two- and three-pin nets have Steiner length = bounding-box half perimeter.
    say("  Routed length / bounding-box half perimeter (= Steiner length) of two- and three-pin nets:")
    for cls in CLASSES:
        mask = (data["clock"] if cls == "clock" else ~data["clock"]) & (data["pins"] <= 3) & (data["hpwl"] > 0)
        if mask.sum() == 0:
            continue
        ratio = data["length"][mask] / data["hpwl"][mask]
        say(f"    {cls:6s} {int(mask.sum())} nets: total {data['length'][mask].sum() / data['hpwl'][mask].sum():.3f},"
            f" per net median {np.median(ratio):.3f}, p90 {np.percentile(ratio, 90):.3f}")

    # Per-layer fits on all nets (and per class, for the report).
    say("")
    say("Per-layer fit (all nets): C = sum c_layer*length_layer + c_pin*pins; "
        "R = sum r_layer*length_layer + sum r_cut*cuts")
    used, cuts, c_layer, r_layer = layer_fits(data, np.ones_like(data["clock"]), routing, cut_layers)
    say(f"  condition {c_layer.condition:.1f} (C), {r_layer.condition:.1f} (R)")
    for i, layer in enumerate(used):
        say(f"  {layer}: c {fmt(c_layer.coef[i])} pF/um (se {c_layer.se[i] / abs(c_layer.coef[i]):.1%}),"
            f" r {fmt(r_layer.coef[i])} kOhm/um (se {r_layer.se[i] / abs(r_layer.coef[i]):.1%})")
    say(f"  pin: {c_layer.coef[-1] * 1e3:.3f} fF")
    for j, cut in enumerate(cuts):
        k = len(used) + j
        say(f"  {cut}: {r_layer.coef[k] * 1e3:.2f} ohm per cut (se {r_layer.se[k] / abs(r_layer.coef[k]):.1%};"
            f" tech LEF {layers[cut].resistance:g} ohm)")
    c_med, c_p90 = c_layer.quality(~data["clock"])
    r_med, r_p90 = r_layer.quality(~data["clock"])
    ck_med, ck_p90 = c_layer.quality(data["clock"])
    rk_med, rk_p90 = r_layer.quality(data["clock"])
    say(f"  |relative error| signal C {c_med:.1%}/{c_p90:.1%}, R {r_med:.1%}/{r_p90:.1%}; "
        f"clock C {ck_med:.1%}/{ck_p90:.1%}, R {rk_med:.1%}/{rk_p90:.1%} (median/p90)")
    for cls in CLASSES:
        mask = data["clock"] if cls == "clock" else ~data["clock"]
        try:
            u, _, cf, rf = layer_fits(data, mask, routing, cut_layers)
            say(f"  {cls} nets only: " + ", ".join(f"{l} c {fmt(cf.coef[i])} r {fmt(rf.coef[i])}"
                                                   f" (se {cf.se[i] / abs(cf.coef[i]):.0%}/{rf.se[i] / abs(rf.coef[i]):.0%})"
                                                   for i, l in enumerate(u)))
        except FitError as error:
            say(f"  {cls} nets only: no fit ({error})")

    # Per-layer values: from the regression where well conditioned, else the all-nets per-length fit scaled by
    # the tech LEF's layer ratios (relative to the usage-weighted LEF average, so the routed mix keeps its total).
    all_c, all_r = fits["all"]["c"].coef[0], fits["all"]["r"].coef[0]
    total = data["length"].sum()
    mean_lef_r = sum(layers[l].lef_r() * data["lengths"][l].sum() for l in routing) / total
    mean_lef_c = sum(layers[l].lef_c() * data["lengths"][l].sum() for l in routing) / total
    layer_values = {}
    well = c_layer.condition < MAX_CONDITION and r_layer.condition < MAX_CONDITION
    for layer in ESTIMATE_LAYERS:
        if layer in used and well:
            i = used.index(layer)
            c_ok = c_layer.coef[i] > 0 and c_layer.se[i] < MAX_RELATIVE_SE * c_layer.coef[i]
            r_ok = r_layer.coef[i] > 0 and r_layer.se[i] < MAX_RELATIVE_SE * r_layer.coef[i]
        else:
            c_ok = r_ok = False
        share = percent(data["lengths"][layer].sum(), total)
        lef_c = all_c * layers[layer].lef_c() / mean_lef_c
        lef_r = all_r * layers[layer].lef_r() / mean_lef_r
        layer_values[layer] = (
            r_layer.coef[used.index(layer)] if r_ok else lef_r,
            c_layer.coef[used.index(layer)] if c_ok else lef_c,
            "per-layer regression" if r_ok else "tech LEF ratio", "per-layer regression" if c_ok else "tech LEF ratio",
            share)

    # Corners.
    say("")
    corner_lines = []       # short form for the generated file
    corner_scales = {}      # corner -> capacitance scale against nominal
    for corner, path in (("slow", args.spef_slow), ("fast", args.spef_fast)):
        if not path:
            continue
        corner_header, corner_nets = read_spef(path)
        common = [(d, s, corner_nets[d.name.replace("\\", "")]) for d, s in pairs
                  if d.name.replace("\\", "") in corner_nets]
        if len(common) < (1 - 0.01) * len(pairs):
            raise FitError(f"{path}: only {len(common)} of the {len(pairs)} fitted nets are in it")
        text = f"{corner} SPEF (units {corner_header.get('*C_UNIT')} / {corner_header.get('*R_UNIT')}), {len(common)} common nets:"
        c_all = sum(t.c_total for _, _, t in common) / sum(s.c_total for _, s, _ in common)
        r_all = sum(t.r_sum for _, _, t in common) / sum(s.r_sum for _, s, _ in common)
        # Corner rules change every net by its own layers and neighbours; if most nets instead share one exact
        # C ratio with R unchanged, the corner file is a nominal extraction with its *C_UNIT scaled (the rest of
        # the nets may differ because the two files come from different databases, e.g. before and after an ECO).
        c_ratios = np.array([t.c_total / s.c_total for _, s, t in common if s.c_total > 0])
        r_ratios = np.array([t.r_sum / s.r_sum for _, s, t in common if s.r_sum > 0])
        c_mode = float(np.median(c_ratios))
        corner_scales[corner] = c_mode
        same = float(np.mean((np.abs(c_ratios / c_mode - 1) < 1e-4)) * np.mean(np.abs(r_ratios - 1) < 1e-6))
        for cls in CLASSES:
            picked = [(s, t) for d, s, t in common if (d.use == "CLOCK") == (cls == "clock")]
            c_ratio = sum(t.c_total for _, t in picked) / sum(s.c_total for s, _ in picked)
            r_ratio = sum(t.r_sum for _, t in picked) / sum(s.r_sum for s, _ in picked)
            per_net = np.array([t.c_total / s.c_total for s, t in picked if s.c_total > 0])
            per_net_r = np.array([t.r_sum / s.r_sum for s, t in picked if s.r_sum > 0])
            text += (f" {cls} C x{c_ratio:.4f} (per net p10/median/p90 {np.percentile(per_net, 10):.4f}/"
                     f"{np.median(per_net):.4f}/{np.percentile(per_net, 90):.4f}), R x{r_ratio:.4f}"
                     f" (per net median {np.median(per_net_r):.4f});")
        say(text)
        uniform = same > 0.5
        say(f"  {same:.1%} of the common nets have C x{c_mode:.4f} exactly and R unchanged" +
            (": the corner file is a nominal extraction with its capacitance unit scaled, not an extraction with"
             " corner rules" if uniform else ""))
        corner_lines.append(f"{corner} extraction / nominal: C x{c_all:.3f}, R x{r_all:.3f} on {len(common)} nets"
                            + (f" (a uniform C x{c_mode:.2f} by its *C_UNIT; R unchanged)" if uniform else ""))

    # Generated Tcl.
    signal_c, signal_r = fits["signal"]["c"], fits["signal"]["r"]
    clock_c, clock_r = fits["clock"]["c"], fits["clock"]["r"]
    tcl = [
        "# Wire parasitics per micron for the estimates of placement, clock-tree synthesis and global routing.",
        "# Generated by scripts/wire_rc_fit.py; do not edit, rerun the script.",
        f"# Fitted to run {args.run}'s routed layout and its extraction by OpenRCX with the IHP SG13G2 kit's extraction",
        "# rules (nominal corner), on the layers the router used:",
        "#   " + " \\\n#     ".join(re.split(r" (?=--(?:spef|tech-lef|out))", command_line(args))),
        "# Units kOhm/um and pF/um, vias kOhm per cut. Capacitance is ground plus coupling capacitance, coupling",
        "# reduced to ground with factor 1 as OpenSTA reads the SPEF; pin capacitance is not included (the",
        "# extraction writes none). Lengths are routed centre-line lengths, so the values are per routed micron.",
        f"# Fit: {len(pairs)} nets; least squares without intercept, one pin term for C and one via term for R.",
        "",
    ]
    for layer in ESTIMATE_LAYERS:
        r, c, r_from, c_from, share = layer_values[layer]
        if share == 0:
            tcl.append(f"# {layer}: no routed length (pin access only); the all-nets fit scaled by the tech LEF's ratio"
                       f" of {layer} to the routed mix")
        else:
            tcl.append(f"# {layer}: {share:.1f}% of the routed length; r from the {r_from}, c from the {c_from}")
        tcl.append(f"set_layer_rc -layer {layer} -resistance {fmt(r)} -capacitance {fmt(c)}")
    tcl.append("")
    # Vias that the routed nets use take the extraction's per-cut fit (about ten times the platform's 2 ohm); the
    # others (TopVia1, TopVia2, which carry no signal) keep the platform's line.
    fitted_cuts = {cut: r_layer.coef[len(used) + j] for j, cut in enumerate(cuts)}
    tcl.append("# Via resistances of the cuts that the routed nets use: the extraction's per-cut fit, in kOhm per cut.")
    tcl.append("# Cuts with no routed via keep the platform's value (setRC.tcl).")
    for line in platform_vias:
        found = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+", line)
        cut = found.group(1) if found else None
        if cut in fitted_cuts:
            tcl.append(f"set_layer_rc -via {cut} -resistance {fmt(fitted_cuts[cut])}")
        else:
            tcl.append(line)
    tcl.append("")
    for cls, cf, rf in (("signal", signal_c, signal_r), ("clock", clock_c, clock_r)):
        c_med, c_p90 = cf.quality()
        r_med, r_p90 = rf.quality()
        mask = data["clock"] if cls == "clock" else ~data["clock"]
        mix = ", ".join(f"{l} {usage[cls][l]:.0f}%" for l in routing if usage[cls][l] >= 0.5)
        tcl.append(f"# {cls}: {int(mask.sum())} nets, {mix} of the length. Fit C = c*length + c_pin*pins gives c"
                   f" {fmt(cf.coef[0])} and c_pin {cf.coef[1] * 1e3:.2f} fF,")
        tcl.append(f"# which the estimate cannot carry (it knows length only), so c is the fit on length alone;"
                   f" R = r*length + r_via*vias")
        tcl.append(f"# (r_via {rf.coef[1] * 1e3:.1f} ohm). Per-net |error| median/p90 of the two-term fits: C"
                   f" {c_med:.0%}/{c_p90:.0%}, R {r_med:.1%}/{r_p90:.1%}.")
        tcl.append(f"set_wire_rc -{cls} -resistance {fmt(rf.coef[0])} -capacitance {fmt(fits[cls]['c_only'].coef[0])}")
    tcl.append("")
    for line in corner_lines:
        tcl.append("# Corner check, " + line + ".")
    tcl = per_corner(tcl, corner_scales)
    with open(args.out, "w") as handle:
        handle.write("\n".join(tcl) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(out) + "\n")

    # Summary.
    print(f"wire_rc_fit: {len(pairs)} nets of run {args.run}; wrote {args.out} and {args.report}")
    for cls, cf, rf in (("clock", clock_c, clock_r), ("signal", signal_c, signal_r)):
        c_med, c_p90 = cf.quality()
        r_med, r_p90 = rf.quality()
        mix = " ".join(f"{l} {usage[cls][l]:.1f}%" for l in routing if usage[cls][l] > 0)
        print(f"  {cls:6s} r {fmt(rf.coef[0])} kOhm/um c {fmt(cf.coef[0])} pF/um c_pin {cf.coef[1] * 1e3:.2f} fF "
              f"r_via {rf.coef[1] * 1e3:.1f} ohm | |err| C {c_med:.1%}/{c_p90:.1%} R {r_med:.1%}/{r_p90:.1%} | {mix}")
    for layer in ESTIMATE_LAYERS:
        r, c, r_from, c_from, share = layer_values[layer]
        print(f"  {layer}: r {fmt(r)} ({r_from}) c {fmt(c)} ({c_from}), {share:.1f}% of length")
    for line in corner_lines:
        print("  " + line)
    return 0


# --------------------------------------------------------------------------------------------------------------
# Self-test: small layouts with known parasitics, and bad inputs that must make the script fail.

SELFTEST_LEF = """
LAYER Metal1
  TYPE ROUTING ; WIDTH 0.16 ; RESISTANCE RPERSQ 0.135 ; CAPACITANCE CPERSQDIST 3.49E-05 ; EDGECAPACITANCE 3.16E-05 ;
END Metal1
LAYER Via1
  TYPE CUT ; RESISTANCE 20 ;
END Via1
LAYER Metal2
  TYPE ROUTING ; WIDTH 0.20 ; RESISTANCE RPERSQ 0.103 ; CAPACITANCE CPERSQDIST 1.81E-05 ; EDGECAPACITANCE 4.47E-05 ;
END Metal2
LAYER Via2
  TYPE CUT ; RESISTANCE 20 ;
END Via2
LAYER Metal3
  TYPE ROUTING ; WIDTH 0.20 ; RESISTANCE RPERSQ 0.103 ; CAPACITANCE CPERSQDIST 1.20E-05 ; EDGECAPACITANCE 4.48E-05 ;
END Metal3
LAYER Metal4
  TYPE ROUTING ; WIDTH 0.20 ; RESISTANCE RPERSQ 0.103 ; CAPACITANCE CPERSQDIST 8.94E-06 ; EDGECAPACITANCE 4.50E-05 ;
END Metal4
LAYER Metal5
  TYPE ROUTING ; WIDTH 0.20 ; RESISTANCE RPERSQ 0.103 ; CAPACITANCE CPERSQDIST 7.13E-06 ; EDGECAPACITANCE 4.37E-05 ;
END Metal5
Via Via1_XY DEFAULT
  LAYER Metal1 ; RECT -0.1 -0.1 0.1 0.1 ;
  LAYER Via1 ; RECT -0.1 -0.1 0.1 0.1 ;
  LAYER Metal2 ; RECT -0.1 -0.1 0.1 0.1 ;
END Via1_XY
Via Via2_YX DEFAULT
  LAYER Metal2 ; RECT -0.1 -0.1 0.1 0.1 ;
  LAYER Via2 ; RECT -0.1 -0.1 0.1 0.1 ;
  LAYER Metal3 ; RECT -0.1 -0.1 0.1 0.1 ;
END Via2_YX
"""
SELFTEST_RC = "set_layer_rc -via Via1 -resistance 2.0E-3\nset_layer_rc -via Via2 -resistance 2.0E-3\n"
# Known per-micron values (pF/um, ohm/um) per layer and class offsets the fit must recover.
TRUE_C = {"Metal2": 1.6e-4, "Metal3": 1.4e-4}
TRUE_R = {"Metal2": 0.50, "Metal3": 0.45}
TRUE_PIN_C = 4e-4
TRUE_VIA_R = 20.0


def selftest_layout(directory, nets=60, spef_prefix="n", units="*C_UNIT 1 FF", def_nets=True):
    """Writes a DEF and a SPEF of two-pin nets, Metal2 up then Metal3 across, with exact parasitics."""
    rows_def = []
    rows_map = []
    rows_spef = []
    for k in range(nets):
        name = f"n{k}"
        clock = k % 3 == 0
        m2 = 2000 * (1 + k % 7)           # DBU, 1000 per um
        m3 = 3000 * (1 + (k * 5) % 11)
        x, y = 10000 + 100 * k, 20000
        rows_def.append(f"    - {name} ( a{k} Z ) ( b{k} A ) + USE {'CLOCK' if clock else 'SIGNAL'}\n"
                        f"      + ROUTED Metal2 ( {x} {y} ) ( * {y + m2} ) Via2_YX ( {x + m3} * )\n"
                        f"      NEW Metal1 ( {x} {y} ) Via1_XY\n"
                        + (f"      NEW Metal1 ( {x} {y + m2} ) Via1_XY\n" if k % 2 else "") +
                        f"      NEW Metal2 ( {x} {y} ) RECT ( -100 -100 100 100 ) ;\n")
        c = (TRUE_C["Metal2"] * m2 + TRUE_C["Metal3"] * m3) / 1000 + 2 * TRUE_PIN_C
        r = (TRUE_R["Metal2"] * m2 + TRUE_R["Metal3"] * m3) / 1000 + (2 + k % 2) * TRUE_VIA_R
        scale = 1e3 if "FF" in units else 1.0
        rows_map.append(f"*{k + 1} {spef_prefix}{k}\n")
        rows_spef.append(f"*D_NET *{k + 1} {c * scale:.9g}\n*CONN\n*I a{k}:Z O\n*I b{k}:A I\n*CAP\n"
                         f"1 a{k}:Z {c * scale / 2:.9g}\n2 b{k}:A {c * scale / 2:.9g}\n*RES\n"
                         f"1 a{k}:Z b{k}:A {r:.9g}\n*END\n\n")
    def_text = "VERSION 5.8 ;\nDESIGN t ;\nUNITS DISTANCE MICRONS 1000 ;\n"
    if def_nets:
        def_text += f"NETS {nets} ;\n" + "".join(rows_def) + "END NETS\n"
    def_text += "END DESIGN\n"
    spef_text = (f'*SPEF "ieee 1481-1999"\n*DESIGN "t"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n'
                 f"*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n*T_UNIT 1 NS\n{units}\n*R_UNIT 1 OHM\n"
                 f"*L_UNIT 1 HENRY\n\n*NAME_MAP\n" + "".join(rows_map) + "\n" + "".join(rows_spef))
    paths = {}
    for key, text in (("def", def_text), ("spef", spef_text), ("lef", SELFTEST_LEF), ("rc", SELFTEST_RC)):
        paths[key] = os.path.join(directory, f"t.{key}")
        with open(paths[key], "w") as handle:
            handle.write(text)
    return paths


def selftest():
    failures = []
    with tempfile.TemporaryDirectory(prefix="wire_rc_fit.") as directory:
        def invoke(paths, name):
            out = os.path.join(directory, f"{name}.tcl")
            command = [sys.executable, os.path.abspath(__file__), "--run", "0", "--def", paths["def"],
                       "--spef", paths["spef"], "--tech-lef", paths["lef"], "--platform-rc", paths["rc"],
                       "--out", out, "--report", os.path.join(directory, f"{name}.txt")]
            done = subprocess.run(command, capture_output=True, text=True)
            return done, out

        # A good layout: the fit must recover the known values.
        good = os.path.join(directory, "good")
        os.mkdir(good)
        done, out = invoke(selftest_layout(good), "good")
        if done.returncode != 0:
            failures.append(f"good input failed: {done.stderr.strip()}")
        else:
            text = open(out).read()
            for layer in TRUE_C:
                got = re.search(rf"set_layer_rc -layer {layer} -resistance (\S+) -capacitance (\S+)", text)
                r, c = float(got.group(1)) * 1e3, float(got.group(2))
                if abs(r / TRUE_R[layer] - 1) > 1e-3 or abs(c / TRUE_C[layer] - 1) > 1e-3:
                    failures.append(f"good input: {layer} r {r} c {c}, expected {TRUE_R[layer]} {TRUE_C[layer]}")
            print(f"selftest: good input recovered Metal2/Metal3 r and c within 0.1%: "
                  f"{'no' if failures else 'yes'}")

        # Bad inputs: each must exit 1 with a message.
        # Each bad input must fail for its own reason, named in the message.
        bad_cases = {
            "DEF without NETS": (dict(def_nets=False), "no NETS section"),
            "SPEF nets matching none of the DEF's": (dict(spef_prefix="other"), "none of the"),
            "SPEF with an unknown capacitance unit": (dict(units="*C_UNIT 1 NF"), "unknown unit"),
        }
        for label, (options, reason) in bad_cases.items():
            case = os.path.join(directory, re.sub(r"\W+", "_", label))
            os.mkdir(case)
            paths = selftest_layout(case, **options)
            done, _ = invoke(paths, "bad")
            message = done.stderr.strip().splitlines()[-1] if done.stderr.strip() else ""
            print(f"selftest: {label}: exit {done.returncode}: {message}")
            if done.returncode != 1 or reason not in message:
                failures.append(f"{label}: exit {done.returncode}, expected 1 with {reason!r}")
        # An unparsed wiring token and a missing SPEF net above the threshold.
        for label, edit, reason in (
                ("DEF with an unparsed wiring token", ("def", "Via2_YX", "Via9_ZZ"), "unparsed wiring token"),
                ("DEF net absent from the SPEF", ("spef", "*D_NET *1 ", "*D_NET *999 "), "routed nets of the DEF are missing")):
            case = os.path.join(directory, re.sub(r"\W+", "_", label))
            os.mkdir(case)
            paths = selftest_layout(case)
            key, old, new = edit
            text = open(paths[key]).read()
            with open(paths[key], "w") as handle:
                handle.write(text.replace(old, new, 1))
            done, _ = invoke(paths, "bad")
            message = done.stderr.strip().splitlines()[-1] if done.stderr.strip() else ""
            print(f"selftest: {label}: exit {done.returncode}: {message}")
            if done.returncode != 1 or reason not in message:
                failures.append(f"{label}: exit {done.returncode}, expected 1 with {reason!r}")
    for failure in failures:
        print(f"selftest FAIL: {failure}", file=sys.stderr)
    print("selftest " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def per_corner(tcl, scales):
    """Wrap the commands in a loop over the timing corners: each corner's capacitance is the nominal value times the
    corner's scale from its SPEF, resistance unchanged (the corner files scale capacitance only)."""
    if set(scales) != {"slow", "fast"}:
        raise FitError("the slow and the fast corner SPEF are both needed for the per-corner values")
    commands = [i for i, line in enumerate(tcl) if line.startswith(("set_layer_rc", "set_wire_rc"))]
    first, last = commands[0], commands[-1]
    body = []
    for line in tcl[first:last + 1]:
        if line.startswith(("set_layer_rc", "set_wire_rc")):
            words = line.split()
            words.insert(1, "-corner $corner")
            if "-capacitance" in words:
                at = words.index("-capacitance") + 1
                words[at] = "[expr {" + words[at] + " * $scale}]"
            line = " ".join(words)
        body.append(("    " + line) if line else "")
    pairs = " ".join(f"{c} {scales[c]:.3f}" for c in ("slow", "fast"))
    head = ["# Each timing corner takes the nominal capacitance times its scale (slow and fast SPEF against nominal);",
            "# resistance is the same at both.",
            f"foreach {{corner scale}} {{{pairs}}} {{"]
    return tcl[:first] + head + body + ["}"] + tcl[last + 1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--selftest", action="store_true", help="run the self-test and exit")
    parser.add_argument("--run", help="run number of the layout, for the generated file's header")
    parser.add_argument("--def", dest="def_file", help="routed layout (DEF)")
    parser.add_argument("--spef", help="its nominal extraction")
    parser.add_argument("--spef-slow", help="slow-corner extraction, for the report's corner ratios")
    parser.add_argument("--spef-fast", help="fast-corner extraction, for the report's corner ratios")
    parser.add_argument("--tech-lef", help="IHP SG13G2 tech LEF (layer widths, sheet resistance, vias)")
    parser.add_argument("--platform-rc", help="platform setRC.tcl, whose via resistances are kept")
    parser.add_argument("--out", help="generated Tcl (flow/wire_rc.tcl)")
    parser.add_argument("--report", help="fit report")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    needed = ("run", "def_file", "spef", "tech_lef", "platform_rc", "out", "report")
    absent = [name for name in needed if not getattr(args, name)]
    if absent:
        parser.error("missing " + ", ".join("--" + name.replace("_file", "").replace("_", "-") for name in absent))
    try:
        return run(args)
    except (FitError, OSError, ValueError, IndexError) as error:
        print(f"wire_rc_fit: error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
