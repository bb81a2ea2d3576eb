#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import json
import os
import re
import sys

UTILIZATION_LIMIT = 0.64
HALO = 2.0
CHANNEL_MIN = 14.0 + 2 * HALO
BAND_MIN = 45.0
FLUSH = 0.1

LEF_FILES = [
    "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeregfile_64x64.lef",
]

# (port pattern, edge, layers); the first pattern that matches a port binds it
PIN_RULES = {
    "smrf_quad": [
        ("alu_*", "west", {"M4"}),
        ("op_*", "north", {"M5"}),
        ("sfu_*", "east", {"M4"}),
        ("ld_*", "east", {"M4"}),
        ("*", "east", {"M4"}),
    ],
    "smrf_sfu": [
        ("q0_res_wake", "north", {"M5"}), ("q1_res_wake", "north", {"M5"}),
        ("q2_res_wake", "north", {"M5"}), ("q3_res_wake", "north", {"M5"}),
        ("q0_*", "west", {"M4"}), ("q1_*", "west", {"M4"}),
        ("q2_*", "east", {"M4"}), ("q3_*", "east", {"M4"}),
        ("sfu_req_*", "south", {"M3"}), ("sfu_rsp_*", "south", {"M5"}),
        ("scan_*", "south", {"M5"}),
        ("*", "north", {"M5"}),
    ],
    "smrf": [
        ("alu0_*", "west", {"M4", "M6"}), ("alu1_*", "west", {"M4", "M6"}),
        ("alu2_*", "east", {"M4", "M6"}), ("alu3_*", "east", {"M4", "M6"}),
        ("sched*", "north", {"M5", "M7"}), ("ring_*", "north", {"M5", "M7"}),
        ("clk", "north", {"M5", "M7"}), ("rst_n", "north", {"M5", "M7"}),
        ("*", "south", {"M3", "M5", "M7"}),
    ],
}

# the quadrant's SFU link pins sit this far above its south edge
LINK_SPAN = (20.0, 130.0)

CHAINS = {"smrf_quad": 8, "smrf_sfu": 4, "smrf": 4}
MEMORIES = ("fakeram_256x128", "fakeregfile_64x64")
PARTITION_CHANNEL = 12.0
TOP_LAYER = {"smrf_quad": "M5", "smrf_sfu": "M5", "smrf": "M7"}


class Failure(Exception):
    pass


def lef_sizes(folder, extra):
    sizes = {}
    for path in [os.path.join(folder, name) for name in LEF_FILES] + extra:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(path):
    """DEF statements, each the words up to its semicolon, with the section they stand in."""
    section = None
    words = []
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            head = stripped.split()[0]
            if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "SCANCHAINS",
                        "GROUPS", "REGIONS", "NONDEFAULTRULES", "FILLS") and stripped.endswith(";"):
                section = head
                continue
            if head == "END" and len(stripped.split()) > 1:
                section = None
                words = []
                continue
            words.extend(stripped.split())
            if stripped.endswith(";"):
                yield section, words
                words = []


def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}}
    for section, words in statements(path):
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.match(r"^-?\d+(\.\d+)?$", w)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                # ROW name site x y orient DO n BY 1 STEP sx sy
                design["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]), int(words[9])))
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
            design["components"][name] = (master, place)
        elif section == "PINS" and words[0] == "-":
            name = words[1]
            pin = {"layer": None, "rect": None, "place": None, "use": "SIGNAL", "net": None}
            for index, word in enumerate(words):
                if word == "LAYER" and pin["layer"] is None:
                    pin["layer"] = words[index + 1]
                    pin["rect"] = [float(words[index + k]) for k in (3, 4, 7, 8)]
                elif word in ("PLACED", "FIXED", "COVER") and pin["place"] is None:
                    pin["place"] = (float(words[index + 2]), float(words[index + 3]))
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "NET":
                    pin["net"] = words[index + 1]
            design["pins"][name] = pin
        elif section == "NETS" and words[0] == "-":
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][words[1]] = connections
    if design["units"] is None or design["die"] is None:
        raise Failure("%s: no UNITS or DIEAREA" % path)
    if not design["components"] or not design["rows"]:
        raise Failure("%s: no COMPONENTS or ROW statements" % path)
    return design


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def unescape(name):
    return name.replace("\\", "")


def macro_boxes(design, sizes, units):
    boxes = {}
    for name, (master, place) in design["components"].items():
        width, height = sizes.get(master, (0.0, 0.0))
        if height > 1.0 and place:
            x, y = place[0] / units, place[1] / units
            boxes[name] = (master, place[2], (x, y, x + width, y + height))
    return boxes


def row_area(design, units):
    site = {"asap7sc7p5t": (0.054, 0.27)}
    total = 0.0
    for site_name, _, _, count_x, count_y in design["rows"]:
        width, height = site.get(site_name, (0.054, 0.27))
        total += count_x * count_y * width * height
    return total


def standard_cell_area(design, sizes):
    area = 0.0
    unknown = set()
    for master, _ in design["components"].values():
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if height > 1.0 or master.startswith(("FILLER", "DECAP")):
            continue
        area += width * height
    if unknown:
        raise Failure("masters without a LEF size: %s" % " ".join(sorted(unknown)[:8]))
    return area


def check_utilization(design, sizes, units, label, misses, lines):
    rows = row_area(design, units)
    cells = standard_cell_area(design, sizes)
    utilization = cells / rows if rows else 1.0
    lines.append("%s utilization %.1f%% (%.0f um2 of cells and taps on %.0f um2 of rows)"
                 % (label, 100 * utilization, cells, rows))
    return utilization


def check_halos(design, sizes, units, boxes, misses):
    inside = 0
    example = None
    for name, (master, place) in design["components"].items():
        if name in boxes or not place or master not in sizes:
            continue
        width, height = sizes[master]
        x0, y0 = place[0] / units, place[1] / units
        x1, y1 = x0 + width, y0 + height
        for macro, (_, _, (mx0, my0, mx1, my1)) in boxes.items():
            if x1 > mx0 - HALO + 1e-3 and x0 < mx1 + HALO - 1e-3 and y1 > my0 - HALO + 1e-3 and y0 < my1 + HALO - 1e-3:
                inside += 1
                example = example or "%s in the keep-out of %s" % (unescape(name), unescape(macro))
                break
    if inside:
        misses.append("keep-out: %d cells within %.1f um of a macro, e.g. %s" % (inside, HALO, example))


def check_macros(level, design, boxes, misses, lines):
    die = [v / design["units"] for v in design["die"]]
    for name, (master, orientation, (x0, y0, x1, y1)) in sorted(boxes.items()):
        label = unescape(name)
        if orientation not in ("N", "FN"):
            misses.append("macro %s: orientation %s, not R0 or MY" % (label, orientation))
            continue
        if master not in MEMORIES:
            continue
        # pins on the left edge: R0 faces west, MY faces east
        facing = "west" if orientation == "N" else "east"
        if facing == "west":
            room = x0 - max([bx1 for _, _, (bx0, by0, bx1, by1) in boxes.values()
                             if bx1 <= x0 + 1e-3 and by1 > y0 and by0 < y1] + [die[0]])
        else:
            room = min([bx0 for _, _, (bx0, by0, bx1, by1) in boxes.values()
                        if bx0 >= x1 - 1e-3 and by1 > y0 and by0 < y1] + [die[2]]) - x1
        # rows beside the pins need 14 um for taps, after one halo at the die edge or two between macros
        edge = die[0] if facing == "west" else die[2]
        least = CHANNEL_MIN - HALO if abs((x0 - room if facing == "west" else x1 + room) - edge) < 1e-3 else CHANNEL_MIN
        if room < least - 1e-3:
            misses.append("macro %s: its pins face %s onto %.2f um, less than a %.1f um channel"
                          % (label, facing, room, least))
        if level == "smrf_quad" and abs(y0 - die[1]) > FLUSH and abs(y1 - die[3]) > FLUSH:
            misses.append("macro %s: not flush with the north or south edge" % label)

    if level == "smrf":
        # partitions side by side keep a channel of at most 12 um
        for name, (_, _, (x0, y0, x1, y1)) in sorted(boxes.items()):
            gaps = []
            for other, (_, _, (ox0, oy0, ox1, oy1)) in boxes.items():
                if other == name:
                    continue
                if oy1 > y0 and oy0 < y1 and ox0 >= x1 - 1e-3:
                    gaps.append(ox0 - x1)
                if ox1 > x0 and ox0 < x1 and oy0 >= y1 - 1e-3:
                    gaps.append(oy0 - y1)
            for gap in [min(gaps)] if gaps else []:
                if gap > PARTITION_CHANNEL + 1e-3:
                    misses.append("channel: %.2f um beside %s, over %.0f um" % (gap, unescape(name), PARTITION_CHANNEL))
        lines.append("smrf channels between partitions: %s um"
                     % " ".join(sorted({"%.1f" % g for g in channel_gaps(boxes)})))

    if level == "smrf_quad":
        south = [y1 for _, _, (x0, y0, x1, y1) in boxes.values() if y0 - die[1] < FLUSH]
        north = [y0 for _, _, (x0, y0, x1, y1) in boxes.values() if die[3] - y1 < FLUSH]
        if not south or not north:
            misses.append("band: no macro row flush with the %s edge" % ("south" if not south else "north"))
            return
        band = min(north) - max(south)
        lines.append("smrf_quad band between the macro rows: %.1f um" % band)
        if band < BAND_MIN:
            misses.append("band: %.1f um between the macro rows, less than %.0f um" % (band, BAND_MIN))


def channel_gaps(boxes):
    gaps = []
    for name, (_, _, (x0, y0, x1, y1)) in boxes.items():
        nearest_x = [ox0 - x1 for other, (_, _, (ox0, oy0, ox1, oy1)) in boxes.items()
                     if other != name and oy1 > y0 and oy0 < y1 and ox0 >= x1 - 1e-3]
        nearest_y = [oy0 - y1 for other, (_, _, (ox0, oy0, ox1, oy1)) in boxes.items()
                     if other != name and ox1 > x0 and ox0 < x1 and oy0 >= y1 - 1e-3]
        gaps.extend(min(group) for group in (nearest_x, nearest_y) if group)
    return gaps


def pin_edge(pin, die, units):
    x, y = pin["place"][0] / units, pin["place"][1] / units
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    edge = min(distances, key=distances.get)
    return edge, x, y


def check_pins(level, design, settings, misses, lines):
    units = design["units"]
    die = [v / units for v in design["die"]]
    rules = PIN_RULES[level]
    wrong = []
    unplaced = []
    supply_layers = set()
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            supply_layers.add(pin["layer"])
            continue
        if pin["place"] is None:
            unplaced.append(name)
            continue
        edge, x, y = pin_edge(pin, die, units)
        for pattern, want_edge, layers in rules:
            if fnmatch.fnmatchcase(name, pattern):
                if edge != want_edge or pin["layer"] not in layers:
                    wrong.append("%s on the %s edge on %s (wants %s on %s)"
                                 % (name, edge, pin["layer"], want_edge, "/".join(sorted(layers))))
                break
        if level == "smrf_quad" and re.match(r"^sfu_(opd|res)_", name):
            if not LINK_SPAN[0] - 1e-3 <= y - die[1] <= LINK_SPAN[1] + 1e-3:
                wrong.append("%s at %.2f um, outside the link span %.0f-%.0f um" % (name, y, *LINK_SPAN))
    if unplaced:
        misses.append("pins: %d unplaced, e.g. %s" % (len(unplaced), unplaced[0]))
    if wrong:
        misses.append("pins: %d on a wrong side, layer or span, e.g. %s" % (len(wrong), wrong[0]))
    lines.append("%s pins: %d signal, supply pins on %s"
                 % (level, len(design["pins"]) - len(unplaced), "/".join(sorted(l for l in supply_layers if l))))
    if supply_layers != {TOP_LAYER[level]}:
        misses.append("supply pins on %s, not %s" % ("/".join(sorted(l for l in supply_layers if l)) or "no layer",
                                                     TOP_LAYER[level]))


def check_chains(level, design, misses, lines):
    scan_inputs = {}
    outputs = {}
    for name, pin in design["pins"].items():
        match = re.match(r"^scan_(in|out)\[(\d+)\]$", name)
        if match and pin["net"]:
            (scan_inputs if match.group(1) == "in" else outputs)[int(match.group(2))] = pin["net"]
    # net by (instance, pin), scan input loads and repeater loads by net
    masters = {name: master for name, (master, _) in design["components"].items()}
    pin_net = {}
    si_load = {}
    repeaters = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if pin == "SI":
                si_load.setdefault(net, []).append(inst)
            elif pin == "A" and re.match(r"^(BUF|INV|HB)", masters.get(inst, "")):
                repeaters.setdefault(net, []).append(inst)
    output_nets = {net: bit for bit, net in outputs.items()}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}

    def next_stops(net):
        """Scan inputs and scan output ports that a net reaches through repeaters."""
        flops, ports = [], []
        frontier = [net]
        for _ in range(16):
            following = []
            for current in frontier:
                flops.extend(si_load.get(current, []))
                if current in output_nets:
                    ports.append(output_nets[current])
                following.extend(pin_net[(inst, "Y")] for inst in repeaters.get(current, []) if (inst, "Y") in pin_net)
            frontier = following
            if not frontier:
                break
        return flops, ports

    def clock_source(inst):
        """The port that a flop's clock pin traces back to, through gates and repeaters."""
        net = pin_net.get((inst, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            driver = None
            for other, pin in design["nets"].get(net, []):
                if other == "PIN":
                    port = design["pins"].get(pin)
                    if port is not None and pin in outputs.values():
                        continue
                    return pin
                if pin in ("GCLK", "Y"):
                    driver = other
            if driver is None:
                return None
            net = pin_net.get((driver, "CLK"), pin_net.get((driver, "A")))
        return None

    chains = []
    chained = set()
    mixed = []
    for bit, net in sorted(scan_inputs.items()):
        length = 0
        seen = set()
        while net is not None:
            flops, ports = next_stops(net)
            if not flops and len(ports) == 1:
                chains.append((bit, ports[0], length))
                clocks = {clock_source(inst) for inst in seen}
                if len(clocks) > 1:
                    mixed.append("chain %d mixes clocks %s" % (bit, " ".join(sorted(str(c) for c in clocks))))
                lines.append("%s chain %d: %d flops on %s" % (level, bit, length, " ".join(sorted(str(c) for c in clocks))))
                break
            if len(flops) != 1 or flops[0] in seen:
                break
            inst = flops[0]
            seen.add(inst)
            chained.add(inst)
            length += 1
            net = pin_net.get((inst, "QN"))
    lengths = [length for _, _, length in chains if length > 0]
    lines.append("%s chains: %d (lengths %s), %d of %d scan flops chained"
                 % (level, len(lengths), " ".join(str(n) for n in lengths), len(chained), len(scan_flops)))
    if len(lengths) != CHAINS[level]:
        misses.append("chains: %d complete chains, the level has %d" % (len(lengths), CHAINS[level]))
    for miss in mixed:
        misses.append("chains: " + miss)
    if scan_flops - chained:
        misses.append("chains: %d scan flops on no chain" % len(scan_flops - chained))
    plain = [name for name, (master, _) in design["components"].items() if re.match(r"^DFF(H|L)QN", master)]
    if plain:
        misses.append("scan: %d flops left without scan, e.g. %s" % (len(plain), unescape(plain[0])))


def check_settings(level, settings, misses, lines):
    layer = settings.get("MAX_ROUTING_LAYER")
    lines.append("%s top routing layer %s" % (level, layer))
    if layer != TOP_LAYER[level]:
        misses.append("routing: MAX_ROUTING_LAYER is %s, the level ends at %s" % (layer, TOP_LAYER[level]))
    for key, want in (("MACRO_ROWS_HALO_X", HALO), ("MACRO_ROWS_HALO_Y", HALO)):
        if key not in settings or abs(float(settings[key]) - want) > 1e-6:
            misses.append("keep-out: %s is %s, not %s" % (key, settings.get(key), want))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(PIN_RULES))
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the level")
    parser.add_argument("--start-def", help="floorplan DEF, for the utilization the level starts at")
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--common", help="settings shared by every level")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition's abstract")
    args = parser.parse_args()

    misses = []
    lines = []
    try:
        settings = {}
        if args.common:
            settings.update(read_settings(args.common))
        settings.update(read_settings(args.config))
        sizes = lef_sizes(args.lef_dir, args.lef)
        design = read_def(args.def_path)
        units = design["units"]
        boxes = macro_boxes(design, sizes, units)

        if args.level != "smrf":
            start = read_def(args.start_def) if args.start_def else None
            if start:
                utilization = check_utilization(start, sizes, units, args.level + " start", misses, lines)
                if utilization > UTILIZATION_LIMIT:
                    misses.append("utilization: rows start at %.1f%%, over %.0f%%" % (100 * utilization, 100 * UTILIZATION_LIMIT))
            check_utilization(design, sizes, units, args.level + " placed", misses, lines)
        check_halos(design, sizes, units, boxes, misses)
        check_macros(args.level, design, boxes, misses, lines)
        check_pins(args.level, design, settings, misses, lines)
        check_chains(args.level, design, misses, lines)
        check_settings(args.level, settings, misses, lines)
    except (OSError, Failure, ValueError, IndexError, KeyError) as error:
        print("check_floorplan: %s: cannot read the inputs: %s" % (args.level, error))
        return 2

    for line in lines:
        print("check_floorplan: " + line)
    for miss in misses:
        print("check_floorplan: MISS " + miss)
    print("check_floorplan: %s %s" % (args.level, "FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
