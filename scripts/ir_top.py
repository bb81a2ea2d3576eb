#!/usr/bin/env python3
"""Static IR drop of the top's M5 to M7 grid, with each partition's current on its own M5 supply pins."""

import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict, deque

# Threads only slow the solve's short vectors down (2.5 minutes against 20 s on the top).
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

SUPPLY_V = 0.7                      # nom_voltage of the TT library, the corner of the sign-off power
WIRE_LAYERS = ("M5", "M6", "M7")
CUT_LAYERS = ("V5", "V6")
PIN_LAYER, STRAP_LAYER, SUPPLY_LAYER = "M5", "M6", "M7"
# The rails and their via stacks below M5 are left out, and the top's cells (a few mW)
# draw their current from the nearest M6 strap.
RAIL_LAYERS = ("M1", "M2", "M3", "M4", "V1", "V2", "V3", "V4")
WIRING_STARTS = ("ROUTED", "FIXED", "COVER", "SHIELD")
ORIENTS = ("N", "S", "FN", "FS", "E", "W", "FE", "FW")


class InputError(Exception):
    pass


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise InputError("%s: %r is not a number" % (what, text))


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise InputError(str(error))


# kit layers and resistance

def read_tech(path):
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", read_text(path), re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", match.group(2), re.M)
        layers[match.group(1)] = kind.group(1) if kind else "OTHER"
    if not layers:
        raise InputError("%s: no LAYER found" % path)
    return layers


def read_resistance(rules_path, rc_path, tech):
    # A wire's ohms per square are the extraction rules' first RESOVER entry of its metal
    # (kohm per um) times that entry's width, since the technology LEF has no RESISTANCE.
    routing = [name for name, kind in tech.items() if kind == "ROUTING"]
    ohms = {}
    pattern = r"^Metal (\d+) RESOVER 0\s*\nDIST count \d+ width (\S+)\s*\n\S+ \S+ \S+ (\S+)"
    for match in re.finditer(pattern, read_text(rules_path), re.M):
        layer = routing[int(match.group(1)) - 1]
        ohms[layer] = number(match.group(3), rules_path) * 1000 * number(match.group(2), rules_path)

    # A cut's ohms come from the kit's set_layer_rc -via lines (kohm), since the rules have none.
    for match in re.finditer(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", read_text(rc_path)):
        ohms[match.group(1)] = number(match.group(2), rc_path) * 1000

    for layer in WIRE_LAYERS + CUT_LAYERS:
        if layer not in ohms:
            raise InputError("no resistance for %s in %s or %s" % (layer, rules_path, rc_path))
    return ohms


# Partition abstracts

def read_lef(path, tech):
    tokens = read_text(path).replace(";", " ; ").split()
    macros = {}
    macro = pin = use = layer = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "MACRO":
            macro = {"size": None, "origin": (0.0, 0.0), "pins": defaultdict(list)}
            macros[tokens[index + 1]] = macro
            index += 2
            continue
        if macro is None:
            index += 1
            continue
        if token == "SIZE" and pin is None:
            macro["size"] = (number(tokens[index + 1], path), number(tokens[index + 3], path))
        elif token == "ORIGIN" and pin is None:
            macro["origin"] = (number(tokens[index + 1], path), number(tokens[index + 2], path))
        elif token == "PIN":
            pin, use, layer = tokens[index + 1], None, None
        elif token == "USE" and pin is not None:
            use = tokens[index + 1]
        elif token == "LAYER" and pin is not None:
            layer = tokens[index + 1]
            if layer not in tech:
                raise InputError("%s: pin %s is on %s, which the technology does not have" % (path, pin, layer))
        elif token == "RECT" and pin is not None and use in ("POWER", "GROUND"):
            start = index + 3 if tokens[index + 1] == "MASK" else index + 1
            box = [number(value, path) for value in tokens[start:start + 4]]
            macro["pins"][pin].append((layer, box))
        elif token == "END" and pin is not None and index + 1 < len(tokens) and tokens[index + 1] == pin:
            pin = None
        index += 1
    for name, macro in macros.items():
        if macro["size"] is None:
            raise InputError("%s: macro %s has no SIZE" % (path, name))
    return macros


def place(box, orient, width, height):
    # component orientation
    x1, y1, x2, y2 = box
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        corners.append({"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y),
                        "FS": (x, height - y), "W": (height - y, x), "E": (y, width - x),
                        "FW": (height - y, width - x), "FE": (y, x)}[orient])
    (xa, ya), (xb, yb) = corners
    return min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)


# Top DEF, up to its signal nets

def read_def(path, tech):
    design = {"units": None, "vias": {}, "components": {}, "pins": defaultdict(list),
              "wires": defaultdict(list), "via_uses": defaultdict(list), "uses": {}}
    handlers = {"VIAS": def_via, "COMPONENTS": def_component, "PINS": def_pin, "SPECIALNETS": def_special}
    section = None
    parts = []
    finished = False
    try:
        source = open(path)
    except OSError as error:
        raise InputError(str(error))
    with source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(number(words[3], path))
                elif words[0] in handlers:
                    section = words[0]
                elif words[0] == "NETS" or words[:2] == ["END", "DESIGN"]:
                    finished = True
                    break
                continue
            if words[0] == "END" and len(words) == 2 and not "".join(parts).strip():
                section = None
                continue
            pieces = line.split(";")
            for piece in pieces[:-1]:
                parts.append(piece)
                tokens = " ".join(parts).split()
                parts = []
                if tokens:
                    handlers[section](design, tokens, tech, path)
            parts.append(pieces[-1])
    if not finished:
        raise InputError("%s ends inside %s" % (path, section or "its header"))
    if design["units"] is None:
        raise InputError("%s: no UNITS DISTANCE" % path)
    return design


def def_via(design, tokens, tech, path):
    name = tokens[1]
    if "LAYERS" in tokens:
        at = tokens.index("LAYERS")
        bottom, cut, top = tokens[at + 1:at + 4]
        cuts = 1
        if "ROWCOL" in tokens:
            at = tokens.index("ROWCOL")
            cuts = int(tokens[at + 1]) * int(tokens[at + 2])
    else:
        layers = [tokens[at + 1] for at, token in enumerate(tokens) if token in ("RECT", "POLYGON")]
        cut_layers = sorted({layer for layer in layers if tech.get(layer) == "CUT"})
        if len(cut_layers) != 1:
            raise InputError("%s: via %s has cut layers %s" % (path, name, cut_layers))
        cut = cut_layers[0]
        cuts = layers.count(cut)
        order = list(tech)
        below = [layer for layer in order[:order.index(cut)] if tech[layer] == "ROUTING"]
        above = [layer for layer in order[order.index(cut) + 1:] if tech[layer] == "ROUTING"]
        bottom, top = below[-1], above[0]
    for layer in (bottom, cut, top):
        if layer not in tech:
            raise InputError("%s: via %s uses %s, which the technology does not have" % (path, name, layer))
    design["vias"][name] = (bottom, cut, top, cuts)


def def_component(design, tokens, tech, path):
    for at, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER"):
            x, y = number(tokens[at + 2], path), number(tokens[at + 3], path)
            design["components"][tokens[1].replace("\\", "")] = (tokens[2], x, y, tokens[at + 5])
            return
    design["components"][tokens[1].replace("\\", "")] = (tokens[2], None, None, None)


def def_pin(design, tokens, tech, path):
    if "NET" not in tokens:
        return
    net = tokens[tokens.index("NET") + 1]
    ports, shapes = [], []
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token == "PORT" and shapes:
            ports.append((shapes, None))
            shapes = []
        elif token == "LAYER":
            start = tokens.index("(", at)
            box = [number(tokens[start + offset], path) for offset in (1, 2, 5, 6)]
            shapes.append((tokens[at + 1], box))
        elif token in ("PLACED", "FIXED", "COVER"):
            origin = (number(tokens[at + 2], path), number(tokens[at + 3], path), tokens[at + 5])
            ports.append((shapes, origin))
            shapes = []
        at += 1
    for shapes, origin in ports:
        if origin is None:
            continue
        x0, y0, orient = origin
        for layer, (x1, y1, x2, y2) in shapes:
            corners = {"N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1),
                       "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1)}.get(orient)
            if corners is None:
                raise InputError("%s: pin %s is placed %s, which this check does not turn" % (path, tokens[1], orient))
            design["pins"][net].append((layer, (x0 + corners[0], y0 + corners[1], x0 + corners[2], y0 + corners[3])))


def def_special(design, tokens, tech, path):
    net = tokens[1]
    if "USE" in tokens:
        design["uses"][net] = tokens[tokens.index("USE") + 1]
    starts = [at for at, token in enumerate(tokens)
              if token == "NEW" or token in WIRING_STARTS and tokens[at - 1] == "+"]
    for start, end in zip(starts, starts[1:] + [len(tokens)]):
        segment = tokens[start + 1:end]
        while segment and segment[-1] == "+":
            segment = segment[:-1]
        special_segment(design, net, segment, tech, path)


def special_segment(design, net, segment, tech, path):
    layer = segment[0]
    if layer not in tech:
        raise InputError("%s: net %s has wiring on %s, which the technology does not have" % (path, net, layer))
    width = number(segment[1], path)
    points, at = [], 2
    while at < len(segment):
        token = segment[at]
        if token == "+":
            key = segment[at + 1]
            if key in ("RECT", "POLYGON", "VIRTUAL"):
                raise InputError("%s: net %s has a %s shape, which this check does not read" % (path, net, key))
            if key in ("USE", "VOLTAGE", "WEIGHT", "SOURCE", "ORIGINAL", "PATTERN", "PROPERTY"):
                break
            at += 3
        elif token == "MASK":
            at += 2
        elif token == "(":
            close = segment.index(")", at)
            values = segment[at + 1:close]
            last = points[-1] if points else (None, None)
            x = last[0] if values[0] == "*" else number(values[0], path)
            y = last[1] if values[1] == "*" else number(values[1], path)
            points.append((x, y))
            at = close + 1
        elif token == "DO":
            raise InputError("%s: net %s has a via array, which this check does not read" % (path, net))
        else:
            design["via_uses"][net].append((token, points[-1][0], points[-1][1]))
            at += 1
    for (xa, ya), (xb, yb) in zip(points, points[1:]):
        if xa != xb and ya != yb:
            raise InputError("%s: net %s has a diagonal wire on %s" % (path, net, layer))
        design["wires"][net].append((layer, min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb), width))


# Power

def read_power(args, design, macros):
    currents = defaultdict(float)
    partition_power = {}
    for entry in args.partition_power:
        master, _, report = entry.partition("=")
        try:
            figure = json.loads(read_text(report))["figures"]["power_mw"]
        except (ValueError, KeyError, TypeError):
            raise InputError("%s: no figures.power_mw" % report)
        if not figure > 0:
            raise InputError("%s: power_mw is %r" % (report, figure))
        partition_power[master] = figure

    partitions = {name: entry for name, entry in design["components"].items() if entry[0] in macros}
    for name, (master, *_) in partitions.items():
        if master not in partition_power:
            raise InputError("no power given for %s (%s)" % (name, master))
        currents[name] = partition_power[master] / 1000 / SUPPLY_V

    cells_mw = 0.0
    lines = read_text(args.cells).splitlines()
    header = lines[0].split("\t") if lines else []
    if "instance" not in header or "total_w" not in header:
        raise InputError("%s: no instance and total_w columns" % args.cells)
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError("%s: unparsed line %r" % (args.cells, line))
        name, watts = fields[header.index("instance")], number(fields[header.index("total_w")], args.cells)
        if name in partitions or watts == 0:
            continue
        if name not in design["components"] or design["components"][name][1] is None:
            raise InputError("%s: %s draws %.3g W but is not placed in the DEF" % (args.cells, name, watts))
        currents[name] += watts / SUPPLY_V
        cells_mw += watts * 1000

    # The top run's report must agree with the cells read, so that a cut or stale list shows.
    try:
        figures = json.loads(read_text(args.top_report))["figures"]
        top_cells_mw = figures["power_mw"] - figures["macro_power_mw"]
    except (ValueError, KeyError, TypeError):
        raise InputError("%s: no figures.power_mw and macro_power_mw" % args.top_report)
    if abs(cells_mw - top_cells_mw) > 0.01 * top_cells_mw:
        raise InputError("%s sums to %.3f mW of top cells, %s to %.3f mW" % (args.cells, cells_mw, args.top_report, top_cells_mw))
    return currents, partitions, cells_mw


# Network

def merge_wires(wires):
    # join collinear pieces
    lines = defaultdict(list)
    for layer, x1, y1, x2, y2, width, owner in wires:
        if x2 - x1 >= y2 - y1:
            lines[(layer, "h", (y1 + y2) / 2, y2 - y1 if width is None else width, owner)].append((x1, x2))
        else:
            lines[(layer, "v", (x1 + x2) / 2, x2 - x1 if width is None else width, owner)].append((y1, y2))
    merged = []
    for (layer, axis, center, width, owner), spans in lines.items():
        spans.sort()
        low, high = spans[0]
        for start, end in spans[1:]:
            if start > high:
                merged.append((layer, axis, center, width, low, high, owner))
                low = start
            high = max(high, end)
        merged.append((layer, axis, center, width, low, high, owner))
    return merged


def solve_net(net, design, macros, partitions, currents, ohms, limit_pct):
    units = design["units"]
    raw = []
    counts = defaultdict(int)
    for layer, x1, y1, x2, y2, width in design["wires"][net]:
        if layer in RAIL_LAYERS:
            continue
        if layer not in WIRE_LAYERS:
            raise InputError("net %s has wiring on %s, which this check does not model" % (net, layer))
        raw.append((layer, x1, y1, x2, y2, width, None))
        counts[layer] += 1
    for name, (master, x0, y0, orient) in partitions.items():
        macro = macros[master]
        if orient not in ORIENTS:
            raise InputError("%s is placed %s" % (name, orient))
        shapes = [box for layer, box in macro["pins"].get(net, []) if layer == PIN_LAYER]
        if not shapes:
            raise InputError("%s (%s) has no %s pin shape on %s" % (name, master, net, PIN_LAYER))
        width, height = macro["size"]
        for box in shapes:
            box = [value + macro["origin"][index % 2] for index, value in enumerate(box)]
            x1, y1, x2, y2 = place(box, orient, width, height)
            raw.append((PIN_LAYER, x0 + x1 * units, y0 + y1 * units, x0 + x2 * units, y0 + y2 * units, None, name))
        counts["pins"] += len(shapes)
    wires = merge_wires(raw)
    by_layer = defaultdict(list)
    for index, wire in enumerate(wires):
        by_layer[wire[0]].append(index)

    # nodes by strap and position
    nodes = {}
    points = defaultdict(set)

    def node(wire, x, y):
        position = x if wires[wire][1] == "h" else y
        points[wire].add(position)
        return nodes.setdefault((wire, position), len(nodes))

    lookup = {}
    for layer, indices in by_layer.items():
        table = np.array([wires[index][1:6] for index in indices], dtype=object)
        horizontal = table[:, 0] == "h"
        lookup[layer] = (np.array(indices), horizontal, table[:, 1].astype(float),
                         table[:, 2].astype(float) / 2, table[:, 3].astype(float), table[:, 4].astype(float))

    def landing(layer, x, y):
        if layer not in lookup:
            return None
        indices, horizontal, center, half, low, high = lookup[layer]
        along, across = np.where(horizontal, x, y), np.where(horizontal, y, x)
        hits = indices[(low <= along) & (along <= high) & (np.abs(across - center) <= half)]
        if len(hits) > 1:
            raise InputError("net %s: %d overlapping %s straps at (%.3f, %.3f)" % (net, len(hits), layer, x / units, y / units))
        return int(hits[0]) if len(hits) else None

    edges = []
    dangling = 0
    for name, x, y in design["via_uses"][net]:
        if name not in design["vias"]:
            raise InputError("net %s uses via %s, which the DEF does not define" % (net, name))
        bottom, cut, top, cuts = design["vias"][name]
        if cut in RAIL_LAYERS:
            continue
        if cut not in CUT_LAYERS:
            raise InputError("net %s has a via on %s, which this check does not model" % (net, cut))
        counts[cut] += 1
        lower, upper = landing(bottom, x, y), landing(top, x, y)
        if lower is None or upper is None:
            dangling += 1
            continue
        edges.append((node(lower, x, y), node(upper, x, y), ohms[cut] / cuts))

    # partition current, even over its pin crossings
    sinks = defaultdict(float)
    for name in partitions:
        crossings = []
        for pin in (index for index in by_layer[PIN_LAYER] if wires[index][6] == name):
            _, axis, center, _, low, high, _ = wires[pin]
            for strap in by_layer[STRAP_LAYER]:
                _, strap_axis, strap_center, _, strap_low, strap_high, _ = wires[strap]
                if strap_axis != axis and strap_low <= center <= strap_high and low <= strap_center <= high:
                    x, y = (center, strap_center) if axis == "v" else (strap_center, center)
                    crossings.append(node(pin, x, y))
        if not crossings:
            raise InputError("net %s: the pins of %s cross no %s strap" % (net, name, STRAP_LAYER))
        for index in crossings:
            sinks[index] += currents[name] / len(crossings)

    # top cells at the nearest M6 strap
    indices, horizontal, center, _, low, high = lookup[STRAP_LAYER]
    cell_nodes = set()
    for name, current in currents.items():
        if name in partitions:
            continue
        _, x, y, _ = design["components"][name]
        along, across = np.where(horizontal, x, y), np.where(horizontal, y, x)
        best = np.argmin(np.abs(across - center) + np.maximum(0, np.maximum(low - along, along - high)))
        position = min(max(along[best], low[best]), high[best])
        point = (position, center[best]) if horizontal[best] else (center[best], position)
        cell_nodes.add(node(int(indices[best]), *point))
        sinks[node(int(indices[best]), *point)] += current

    # supply pins on M7
    supply_boxes = [box for layer, box in design["pins"][net] if layer == SUPPLY_LAYER]
    if not supply_boxes:
        raise InputError("net %s has no pin shape on %s" % (net, SUPPLY_LAYER))
    fixed = set()
    for (wire, position), index in nodes.items():
        if wires[wire][0] != SUPPLY_LAYER:
            continue
        _, axis, center, *_ = wires[wire]
        x, y = (position, center) if axis == "h" else (center, position)
        if any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in supply_boxes):
            fixed.add(index)
    if not fixed:
        raise InputError("net %s: no %s strap meets its pins" % (net, SUPPLY_LAYER))

    # straps between neighbouring nodes
    for wire, positions in points.items():
        layer, _, _, width, *_ = wires[wire]
        ordered = sorted(positions)
        for first, second in zip(ordered, ordered[1:]):
            edges.append((nodes[(wire, first)], nodes[(wire, second)], ohms[layer] * (second - first) / width))

    # A partition whose vias are missing is an island, and fails here rather than in the solve.
    neighbours = defaultdict(list)
    for a, b, _ in edges:
        neighbours[a].append(b)
        neighbours[b].append(a)
    reached = set(fixed)
    queue = deque(fixed)
    while queue:
        for other in neighbours[queue.popleft()]:
            if other not in reached:
                reached.add(other)
                queue.append(other)
    stranded = [index for index in sinks if index not in reached]
    if stranded:
        owners = sorted({wires[wire][6] or "the top's straps" for (wire, _), index in nodes.items() if index in stranded})
        raise InputError("net %s: current of %s has no path to a supply pin" % (net, ", ".join(owners)))

    drop, worst = solve(nodes, edges, fixed, reached, sinks)
    names = {index: key for key, index in nodes.items()}
    wire, position = names[worst]
    layer, axis, center, _, _, _, owner = wires[wire]
    x, y = (position, center) if axis == "h" else (center, position)
    pct = 100 * drop[worst] / SUPPLY_V
    by_owner = defaultdict(float)
    for index in reached:
        group = "top cells" if index in cell_nodes else wires[names[index][0]][6]
        if group:
            by_owner[group] = max(by_owner[group], drop[index])
    print("ir_top: %s grid: %s; %d M5 pin shapes; %d M7 pin shapes; %d nodes; %d vias land on no strap"
          % (net, ", ".join("%d %s" % (counts[key], key) for key in WIRE_LAYERS + CUT_LAYERS),
             counts["pins"], len(supply_boxes), len(reached), dangling))
    print("ir_top: %s %.1f mA in all; worst at %s" % (
        net, 1000 * sum(sinks.values()),
        ", ".join("%s %.3f%%" % (name, 100 * by_owner[name] / SUPPLY_V) for name in sorted(by_owner))))
    verdict = "PASS" if pct <= limit_pct else "FAIL"
    print("ir_top: %s %.3f%% (%.2f mV) at %s (%.3f, %.3f)%s, at most %.1f%%: %s" % (
        net, pct, 1000 * drop[worst], layer, x / units, y / units,
        " on the pins of " + owner if owner else "", limit_pct, verdict))
    return verdict == "PASS"


def solve(nodes, edges, fixed, reached, sinks):
    # conjugate gradients, Jacobi preconditioned, supply nodes held at zero drop
    free = np.array(sorted(reached - fixed))
    slot = np.full(len(nodes), -1)
    slot[free] = np.arange(len(free))
    first, second, ohm = (np.array(column) for column in zip(*edges))
    conductance = 1 / ohm
    inside = (slot[first] >= 0) & (slot[second] >= 0)
    diagonal = np.bincount(slot[first][slot[first] >= 0], conductance[slot[first] >= 0], len(free)) \
        + np.bincount(slot[second][slot[second] >= 0], conductance[slot[second] >= 0], len(free))
    a, b, g = slot[first][inside], slot[second][inside], conductance[inside]
    rhs = np.zeros(len(free))
    for index, current in sinks.items():
        rhs[slot[index]] += current

    def apply(vector):
        return diagonal * vector - np.bincount(a, g * vector[b], len(free)) - np.bincount(b, g * vector[a], len(free))

    solution = np.zeros(len(free))
    residual = rhs.copy()
    direction = residual / diagonal
    product = residual @ direction
    for _ in range(200000):
        image = apply(direction)
        step = product / (direction @ image)
        solution += step * direction
        residual -= step * image
        if np.linalg.norm(residual) <= 1e-10 * np.linalg.norm(rhs):
            break
        scaled = residual / diagonal
        product, previous = residual @ scaled, product
        direction = scaled + (product / previous) * direction
    else:
        raise InputError("the grid solve did not converge")

    # all current drawn leaves by the supply pins
    to_fixed = (slot[first] >= 0) != (slot[second] >= 0)
    ends = np.where(slot[first][to_fixed] >= 0, slot[first][to_fixed], slot[second][to_fixed])
    returned = np.sum(conductance[to_fixed] * solution[ends])
    if abs(returned - rhs.sum()) > 1e-6 * rhs.sum():
        raise InputError("the solve returns %.6f A of %.6f A" % (returned, rhs.sum()))

    drop = np.zeros(len(nodes))
    drop[free] = solution
    return drop, int(free[np.argmax(solution)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="partition abstract")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rc-rules", required=True, help="the kit's extraction rules")
    parser.add_argument("--via-rc", required=True, help="the kit's set_layer_rc script")
    parser.add_argument("--partition-power", action="append", default=[], help="MASTER=report.json of its own run")
    parser.add_argument("--cells", required=True, help="the top run's power/instances.tsv")
    parser.add_argument("--top-report", required=True, help="the top run's report.json")
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()
    try:
        try:
            limit_pct = tomllib.loads(read_text(args.limits))["limits"]["ir_drop_pct"]
        except (tomllib.TOMLDecodeError, KeyError):
            raise InputError("%s: no limits.ir_drop_pct" % args.limits)
        tech = read_tech(args.tech_lef)
        ohms = read_resistance(args.rc_rules, args.via_rc, tech)
        macros = {}
        for path in args.lef:
            macros.update(read_lef(path, tech))
        design = read_def(args.def_path, tech)
        currents, partitions, cells_mw = read_power(args, design, macros)
        if not partitions:
            raise InputError("%s places none of %s" % (args.def_path, ", ".join(sorted(macros))))
        print("ir_top: %s" % ", ".join("%s %.4g ohm" % (layer, ohms[layer]) for layer in WIRE_LAYERS + CUT_LAYERS)
              + " (per square, per cut)")
        print("ir_top: %.1f mW: %s, top cells %.2f mW" % (
            1000 * SUPPLY_V * sum(currents.values()),
            ", ".join("%s %.1f mW" % (name, 1000 * SUPPLY_V * currents[name]) for name in sorted(partitions)), cells_mw))
        nets = [net for net, use in design["uses"].items() if use in ("POWER", "GROUND")]
        if not nets:
            raise InputError("%s has no power or ground net" % args.def_path)
        passed = [solve_net(net, design, macros, partitions, currents, ohms, limit_pct) for net in nets]
    except InputError as error:
        print("ir_top: ERROR %s" % error)
        return 2
    print("ir_top: %s" % ("PASS" if all(passed) else "FAIL"))
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
