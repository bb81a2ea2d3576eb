#!/usr/bin/env python3
"""Count the nets of a placed quadrant that cross its cuts, by group."""

import argparse
import collections
import json
import os
import re
import sys
import tempfile

GROUPS = ["alu", "sfu", "load", "control", "lane", "scan", "gate_enable", "clock", "other"]
GROUP_TITLES = {
    "alu": "ALU operands and results",
    "sfu": "SFU links",
    "load": "load return",
    "control": "arbiter and allocator controls",
    "lane": "lane data (collectors, staging, reuse)",
    "scan": "scan",
    "gate_enable": "clock-gate enables",
    "clock": "clock",
    "other": "other",
}

# register and port names, first match wins
NAME_GROUPS = [
    (r"^(scan_en|scan_in|scan_out)", "scan"),
    (r"^(u_serializer|u_stage_alu|alu_in_|alu_)", "alu"),
    (r"^(u_sfu_sender|u_stage_sfu|sfu_in_|sfu_)", "sfu"),
    (r"^(u_stage_load|ld_in_|ld_)", "load"),
    (r"^(g_collector|g_lane\[\d+\]\.(reuse_word_q|u_bank))", "lane"),
    (r"^(u_arbiter|u_op_input|g_lane|g_bypass|sample_|return_|slot_|finish_|last_read|op_|active)", "control"),
]

# nets with more pins than this carry controls, and no label travels along them
FANOUT_LIMIT = 40

# tracks a micron of M2 and M4 that the global router offers after its reserve
TRACKS_PER_UM = 26.7


class DefError(Exception):
    pass


def lef_masters(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = masters.setdefault(words[1], {"size": (0.0, 0.0), "pins": {}})
                elif words[0] == "SIZE" and macro is not None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "RECT" and macro is not None and pin and pin not in macro["pins"]:
                    x0, y0, x1, y1 = (float(v) for v in words[1:5])
                    macro["pins"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise DefError("no %s section" % section)
    body = match.group(1)
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path, placed=True):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise DefError("no UNITS or DIEAREA")
    units = float(units.group(1))
    die = [int(v) / units for v in die.groups()]

    components = {}
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         item, re.S)
        if not match and not placed:
            words = item.split()
            components[unescape(words[1])] = (words[2], 0.0, 0.0, "N")
            continue
        if not match:
            if "UNPLACED" in item:
                raise DefError("unplaced component: %s" % item.split()[1])
            raise DefError("unread component: %s" % item[:80])
        name, master, x, y, orient = match.groups()
        components[unescape(name)] = (master, int(x) / units, int(y) / units, orient)

    pins = {}
    for item in statements(text, "PINS") if placed else []:
        match = re.match(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item, re.S)
        if not match:
            raise DefError("unread pin: %s" % item[:80])
        pins[unescape(match.group(1))] = (int(match.group(2)) / units, int(match.group(3)) / units)

    nets = {}
    for item in statements(text, "NETS"):
        words = item.split(None, 2)
        name = unescape(words[1])
        body = words[2] if len(words) > 2 else ""
        body = body.split("+")[0]
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
    if not components or not nets:
        raise DefError("no components or no nets")
    return die, components, pins, nets


def pin_place(component, pin, masters):
    master, x, y, orient = component
    cell = masters.get(master)
    if cell is None:
        raise DefError("master %s has no LEF" % master)
    width, height = cell["size"]
    if cell["size"][1] > 1.0 and pin in cell["pins"]:
        px, py = cell["pins"][pin]
    else:
        px, py = width / 2, height / 2
    if orient == "N":
        return x + px, y + py
    if orient == "FN":
        return x + width - px, y + py
    if orient == "S":
        return x + width - px, y + height - py
    if orient == "FS":
        return x + px, y + height - py
    raise DefError("orientation %s of %s" % (orient, master))


def name_group(name):
    for pattern, group in NAME_GROUPS:
        if re.match(pattern, name):
            return group
    return None


def lane_of(name):
    """Lane of a register by its name: bank and reuse registers by index, data bits by position."""
    match = re.match(r"g_lane\[(\d+)\]", name)
    if match:
        return int(match.group(1))
    # [entry][lane][128 bits] words of the collectors, the staging and the SFU sender
    match = re.match(r"(g_collector\[\d+\]\.u_collector\.operand|u_stage_\w+\.data_q|u_sfu_sender\.data_q)\[(\d+)\]", name)
    if match:
        return (int(match.group(2)) // 128) % 8
    match = re.match(r"(u_serializer\.alu_opd_[abc]|u_sfu_sender\.sfu_opd_data|sfu_in_data|ld_in_data|alu_in_data)\[(\d+)\]",
                     name)
    if match:
        return int(match.group(2)) // 32
    return None


def label(components, nets, seed, depth=None, purity=0.0):
    """Spread each seed's label to the cells around it, nearest seed first.

    With a depth, labels go that many nets from a seed at most, and a cell whose
    labelled neighbours agree less than purity stays unlabelled and stops the spread."""
    labels = {name: seed(name) for name in components}
    labels = {name: value for name, value in labels.items() if value is not None}
    neighbours = collections.defaultdict(list)
    for name, terms in nets.items():
        cells = [inst for inst, _ in terms if inst != "PIN" and inst in components]
        if len(terms) > FANOUT_LIMIT:
            continue
        for cell in cells:
            neighbours[cell].append(cells)
    frontier = list(labels)
    mixed = set()
    step = 0
    while frontier and (depth is None or step < depth):
        step += 1
        votes = collections.defaultdict(collections.Counter)
        for cell in frontier:
            for group in neighbours[cell]:
                for other in group:
                    if other not in labels and other not in mixed:
                        votes[other][labels[cell]] += 1
        frontier = []
        for cell, counter in votes.items():
            value, top = counter.most_common(1)[0]
            if top < purity * sum(counter.values()):
                mixed.add(cell)
                continue
            labels[cell] = value
            frontier.append(cell)
    return labels


OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SCAN_PINS = {"SI", "SE"}


def is_driver(inst, pin, components):
    if inst not in components:
        return False
    return pin in OUTPUT_PINS or (components[inst][0].startswith("fakeram") and pin.startswith("rd_out"))


def net_groups(components, nets, masters):
    cell_groups = label(components, nets, lambda name: name_group(name))
    groups = {}
    for name, terms in nets.items():
        group = None
        sinks = [(inst, pin) for inst, pin in terms if inst != "PIN" and not is_driver(inst, pin, components)]
        ports = [pin for inst, pin in terms if inst == "PIN"]
        if ports:
            group = name_group(ports[0])
        if group is None and sinks and all(pin in SCAN_PINS for _, pin in sinks):
            group = "scan"
        if group is None and any(pin == "ENA" and components[inst][0].startswith("ICG") for inst, pin in sinks):
            group = "gate_enable"
        if group is None and len(terms) > 2 and any(pin == "CLK" for _, pin in sinks):
            group = "clock"
        if group is None:
            drivers = [inst for inst, pin in terms if is_driver(inst, pin, components)]
            for inst in drivers + [inst for inst, _ in terms]:
                if inst in cell_groups:
                    group = cell_groups[inst]
                    break
        groups[name] = group or "other"
    return groups, cell_groups


def net_spans(components, pins, nets, masters):
    """Span of each net's pins, and of its pins less the scan inputs that a chain added."""
    spans = {}
    for name, terms in nets.items():
        points = []
        functional = []
        for inst, pin in terms:
            if inst == "PIN":
                if pin in pins:
                    points.append(pins[pin])
                    functional.append(pins[pin])
            elif inst in components:
                point = pin_place(components[inst], pin, masters)
                points.append(point)
                if pin not in SCAN_PINS:
                    functional.append(point)
        if len(points) > 1:
            spans[name] = (bounds(points), bounds(functional) if len(functional) > 1 else None)
    return spans


def bounds(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return min(xs), max(xs), min(ys), max(ys)


def crossing_group(name, span, groups, cut):
    whole, functional = span
    if functional and functional[0] < cut < functional[1]:
        return groups[name]
    if whole[0] < cut < whole[1]:
        return "scan"
    return None


def bank_columns(components, masters):
    columns = set()
    for master, x, y, orient in components.values():
        if master.startswith("fakeram"):
            width = masters[master]["size"][0]
            columns.add(round(x + width / 2, 3))
    return sorted(columns)


def count(def_path, lefs, band=None):
    die, components, pins, nets = read_def(def_path)
    masters = lef_masters(lefs)
    groups, _ = net_groups(components, nets, masters)
    spans = net_spans(components, pins, nets, masters)
    cuts = bank_columns(components, masters)
    if not cuts:
        raise DefError("no bank in the layout")
    result = []
    for cut in cuts:
        crossing = collections.Counter(crossing_group(name, span, groups, cut) for name, span in spans.items())
        del crossing[None]
        result.append({"x": cut, "total": sum(crossing.values()), "groups": dict(crossing)})
    worst = max(result, key=lambda item: item["total"])
    cells = [master for master, _, _, _ in components.values() if masters[master]["size"][1] < 1.0]
    area = sum(masters[master]["size"][0] * masters[master]["size"][1] for master in cells)
    return {"def": def_path, "die": die, "nets": len(nets), "cells": len(cells), "cell_area": round(area, 1),
            "cuts": result, "worst": worst}


def report(result, tracks_um):
    lines = ["%s: die %.3f x %.3f um, %d cells of %.0f um2 (taps included), %d nets"
             % (result["def"], result["die"][2], result["die"][3], result["cells"], result["cell_area"], result["nets"])]
    lines.append("cut at x (um) " + " ".join("%7.1f" % cut["x"] for cut in result["cuts"]))
    for group in GROUPS:
        lines.append("%-13s " % group + " ".join("%7d" % cut["groups"].get(group, 0) for cut in result["cuts"]))
    lines.append("%-13s " % "total" + " ".join("%7d" % cut["total"] for cut in result["cuts"]))
    worst = result["worst"]
    lines.append("worst cut at x = %.1f um: %d nets" % (worst["x"], worst["total"]))
    for group in GROUPS:
        if worst["groups"].get(group):
            lines.append("  %-40s %5d" % (GROUP_TITLES[group], worst["groups"][group]))
    if tracks_um:
        tracks = tracks_um * TRACKS_PER_UM
        lines.append("east-west tracks at a bank column: %.0f (%.2f um at %.1f a micron), %.0f%% taken"
                     % (tracks, tracks_um, TRACKS_PER_UM, 100 * worst["total"] / tracks))
    return "\n".join(lines)


SELF_CHECK_DEF = """VERSION 5.8 ;
DESIGN smrf_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 4 ;
- u_bank fakeram_256x128 + FIXED ( 40000 0 ) N ;
- u_serializer.alu_opd_a\\[0\\]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_L + PLACED ( 80000 50000 ) N ;
- g_lane\\[1\\].bank_ce_q\\[0\\]$_SDFF_PPN_ DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 50000 ) N ;
- _100_ INVx1_ASAP7_75t_L + PLACED ( 30000 50000 ) N ;
END COMPONENTS
PINS 1 ;
- alu_opd_a[0] + NET alu_opd_a[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -10 -10 ) ( 10 10 ) + PLACED ( 0 50000 ) N ;
END PINS
NETS 3 ;
- alu_opd_a[0] ( PIN alu_opd_a[0] ) ( u_serializer.alu_opd_a\\[0\\]$_DFFE_PP_ QN ) + USE SIGNAL ;
- _200_ ( g_lane\\[1\\].bank_ce_q\\[0\\]$_SDFF_PPN_ QN ) ( u_bank ce_in ) + USE SIGNAL ;
- _201_ ( _100_ Y ) ( u_serializer.alu_opd_a\\[0\\]$_DFFE_PP_ D ) + USE SIGNAL ;
END NETS
END DESIGN
"""

SELF_CHECK_LEF = """MACRO fakeram_256x128
  SIZE 16.720 BY 84.000 ;
  PIN ce_in
    PORT
      LAYER M4 ;
        RECT 0.000 10.000 0.100 10.100 ;
    END
  END ce_in
END fakeram_256x128
MACRO DFFHQNx1_ASAP7_75t_L
  SIZE 1.080 BY 0.270 ;
END DFFHQNx1_ASAP7_75t_L
MACRO INVx1_ASAP7_75t_L
  SIZE 0.162 BY 0.270 ;
END INVx1_ASAP7_75t_L
"""


def self_check():
    """A layout of known crossings must count as such, and a broken one must be refused."""
    with tempfile.TemporaryDirectory() as folder:
        good = os.path.join(folder, "good.def")
        bad = os.path.join(folder, "bad.def")
        lef = os.path.join(folder, "cells.lef")
        open(good, "w").write(SELF_CHECK_DEF)
        open(lef, "w").write(SELF_CHECK_LEF)
        open(bad, "w").write(SELF_CHECK_DEF.replace("+ PLACED ( 80000 50000 ) N", "+ UNPLACED"))
        result = count(good, [lef])
        worst = result["worst"]
        # The bank's centre is x = 48.36. The ALU port's net and _201_, whose inverter
        # meets the serializer's register alone, cross it; _200_ ends at the bank's pin.
        expected = {"alu": 2}
        if worst["total"] != 2 or worst["groups"] != expected:
            print("cut_count: self-check FAIL, counted %s where %s was expected" % (worst["groups"], expected))
            return 1
        try:
            count(bad, [lef])
        except DefError as error:
            print("cut_count: self-check PASS (known layout counted, broken layout refused: %s)" % error)
            return 0
        print("cut_count: self-check FAIL, a layout with an unplaced cell was counted")
        return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", help="placed DEF of the quadrant")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells and banks")
    parser.add_argument("--tracks-um", type=float, help="height of rows free of banks at a bank column, um")
    parser.add_argument("--json", help="write the counts here")
    parser.add_argument("--labels", help="write each cell's lane to this file instead, from a floorplan DEF")
    parser.add_argument("--self-check", action="store_true")
    args = parser.parse_args()
    if args.self_check:
        return self_check()
    if args.labels and args.def_path:
        return write_labels(args.def_path, args.labels)
    if not args.def_path or not args.lef:
        parser.error("--def and --lef are needed")
    try:
        result = count(args.def_path, args.lef)
    except (DefError, OSError) as error:
        print("cut_count: %s" % error)
        return 1
    print(report(result, args.tracks_um))
    if args.json:
        with open(args.json, "w") as out:
            json.dump(result, out, indent=1)
    return 0


# Lane labels for placement regions: the lane's data registers and banks are the
# seeds; a cell takes a lane only within a few nets of them and where its
# labelled neighbours agree, so the arbiter and the serializer's selects stay free.
LANE_SEED = r"^(g_collector\[\d+\]\.u_collector\.operand|u_stage_\w+\.data_q|u_sfu_sender\.data_q|g_lane)"
LANE_DEPTH = 3
LANE_PURITY = 0.8


def write_labels(def_path, out_path):
    try:
        _, components, _, nets = read_def(def_path, placed=False)
    except (DefError, OSError) as error:
        print("cut_count: %s" % error)
        return 1
    lanes = label(components, nets, lambda name: lane_of(name) if re.match(LANE_SEED, name) else None,
                  LANE_DEPTH, LANE_PURITY)
    counts = collections.Counter()
    with open(out_path, "w") as out:
        for name in sorted(lanes):
            if not components[name][0].startswith("fakeram"):
                out.write("%s %d\n" % (name, lanes[name]))
                counts[lanes[name]] += 1
    print("cut_count: %d of %d cells labelled by lane: %s" % (sum(counts.values()), len(components),
          " ".join("%d:%d" % item for item in sorted(counts.items()))))
    return 0



if __name__ == "__main__":
    sys.exit(main())
