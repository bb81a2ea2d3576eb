#!/usr/bin/env python3
"""Derive the outlines of smrf_quad, smrf_sfu and the smrf die from synthesized cell area."""

import argparse
import json
import math
import os
import re
import sys

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
M4_PITCH = 0.048
M5_PITCH = 0.048
M5_OFFSET = 0.012
TRACK_GRID_X = 0.144
HALO = 2.0
TARGET_UTILIZATION = 0.64
FINAL_GROWTH = 1.08
DIE_ASPECT = 1.3

# top-level spacing
CHANNEL = 12.0
DIE_MARGIN = 10.0

# quadrant: the band between the macro rows carries every east-west wire on M2
# and M4 alone, so its height follows the wires that cross its worst cut. Both
# figures come from the global route of the quadrant placed with a 50 um band
# (runs, "Placement of every level", run D): 2,056 wires crossed 1,341 tracks,
# about 26.7 tracks a micron of band after the router's reserve. The band is
# sized for 90% of its tracks.
BAND_WIRES = 2056
BAND_TRACKS_PER_UM = 26.7
BAND_USAGE = 0.9
MIN_BAND = max(45.0, BAND_WIRES / (BAND_TRACKS_PER_UM * BAND_USAGE))
LINK_BOTTOM = 20.0
LINK_TOP = 130.0
STRIP_MIN = 16.0

# rows narrower than 14 um beside a macro get no taps, so no channel is narrower than this
CHANNEL_MIN = 14.0 + 2 * HALO

# every cell within 30 um of a tap: the platform places one each 25 um of row
TAP_DISTANCE = 25.0
TAP_AREA = 0.108 * ROW_HEIGHT

# bank row inset from the north and south edges, um, by arrangement
ARRANGEMENTS = {"flush": 0.0, "inset": 15.12}

BANK_MACRO = "fakeram_256x128"
FIFO_MACRO = "fakeregfile_64x64"


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def netlist_cells(path):
    """Count instances by master in a flat gate-level netlist."""
    counts = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def cell_area(counts, sizes):
    """Standard-cell area after the scan swap, and the macro count by master."""
    area = 0.0
    flops = 0
    macros = {}
    unknown = []
    for master, count in counts.items():
        if master not in sizes:
            unknown.append(master)
            continue
        width, height = sizes[master]
        if height > 2 * ROW_HEIGHT:
            macros[master] = macros.get(master, 0) + count
            continue
        # DFFHQN becomes SDFH after the floorplan
        swap = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master)
        if swap:
            flops += count
            scan_master = "SDFHx%s_ASAP7_75t_%s" % (swap.group(1), swap.group(2))
            width = sizes.get(scan_master, (width, height))[0]
        area += count * width * height
    return area, flops, macros, unknown


def row_area(core, blocks):
    """Area of rows left in the core once each block and its halo is cut out, and the taps they get."""
    x0, y0, x1, y1 = core
    rows = int(round((y1 - y0) / ROW_HEIGHT))
    total = 0.0
    taps = 0
    last_cuts = None
    last_pieces = []
    for row in range(rows):
        bottom = y0 + row * ROW_HEIGHT
        top = bottom + ROW_HEIGHT
        cuts = sorted((max(x0, bx0 - HALO), min(x1, bx1 + HALO)) for bx0, by0, bx1, by1 in blocks
                      if by0 - HALO < top - 1e-6 and by1 + HALO > bottom + 1e-6)
        if cuts != last_cuts:
            last_cuts = cuts
            last_pieces = []
            start = x0
            for cx0, cx1 in cuts:
                if cx0 > start:
                    last_pieces.append(cx0 - start)
                start = max(start, cx1)
            if x1 > start:
                last_pieces.append(x1 - start)
        for piece in last_pieces:
            total += piece * ROW_HEIGHT
            taps += 2 + int(piece // TAP_DISTANCE)
    return total, taps * TAP_AREA


class Quadrant:
    """Two rows of four lane columns around a macro-free band.

    With an inset, each bank row stands that far in from its edge, and the strip
    of rows between them carries part of the east-west wires."""

    def __init__(self, bank, band, channel, outer, inner, inset=0.0):
        self.bank_width, self.bank_height = bank
        self.band = band
        self.channel = channel
        self.outer = outer
        self.inner = inner
        self.inset = inset
        self.lane_pitch = 2 * self.bank_width + channel
        self.width = snap_up(outer + inner + 4 * self.lane_pitch, 2 * SITE_WIDTH)
        self.height = snap_up(2 * self.bank_height + band + 2 * inset, 2.16)

    def banks(self):
        """(lane, bank, x, y, orientation): lanes 0-3 in the north row, 4-7 in the south row."""
        placed = []
        for lane in range(8):
            column = lane % 4
            north = lane < 4
            y = self.height - self.inset - self.bank_height if north else self.inset
            x_even = self.outer + column * self.lane_pitch
            x_odd = x_even + self.bank_width + self.channel
            placed.append((lane, 0, x_even, y, "MY"))
            placed.append((lane, 1, x_odd, y, "R0"))
        return placed

    def rows(self):
        blocks = [(x, y, x + self.bank_width, y + self.bank_height) for _, _, x, y, _ in self.banks()]
        return row_area((0.0, 0.0, self.width, self.height), blocks)


class SfuColumn:
    """A column with four FIFO macros beside each quadrant's link pins.

    The macros' pins face the quadrant, so a strip of rows lies between each stack
    and the edge for the link registers; the two stacks stand back to back."""

    def __init__(self, fifo, width, height, links):
        self.fifo_width, self.fifo_height = fifo
        self.width = snap_up(width, 2 * SITE_WIDTH)
        self.height = snap_up(height, 2 * ROW_HEIGHT)
        self.links = links

    def fifos(self):
        """(quadrant, slice, x, y, orientation); q0 and q1 west, q2 and q3 east."""
        placed = []
        for quadrant, (bottom, top) in enumerate(self.links):
            west = quadrant < 2
            stack = 4 * self.fifo_height + 3 * 2 * HALO
            y0 = snap(bottom + (top - bottom - stack) / 2, M4_PITCH)
            for index in range(4):
                y = snap(y0 + index * (self.fifo_height + 2 * HALO), M4_PITCH)
                strip = (self.width - 2 * self.fifo_width) / 2
                x = snap(strip, SITE_WIDTH) if west else snap(strip, SITE_WIDTH) + self.fifo_width
                placed.append((quadrant, index, x, y, "R0" if west else "MY"))
        return placed

    def rows(self):
        blocks = [(x, y, x + self.fifo_width, y + self.fifo_height) for _, _, x, y, _ in self.fifos()]
        return row_area((0.0, 0.0, self.width, self.height), blocks)


def solve(low, high, function, target, steps=60):
    """Bisect a monotonic function for the argument where it reaches target."""
    f_low = function(low) - target
    for _ in range(steps):
        middle = (low + high) / 2
        f_middle = function(middle) - target
        if (f_middle > 0) == (f_low > 0):
            low, f_low = middle, f_middle
        else:
            high = middle
    return (low + high) / 2


def derive(quad_area, sfu_area, bank, fifo, outer, inner, inset=0.0, die_area=None, min_band=MIN_BAND):
    # the SFU column must reach past the upper quadrant's link pins
    def sfu_for(quadrant):
        # the top FIFO of the upper stack is flush with the north edge
        stack = 4 * fifo[1] + 3 * 2 * HALO
        height = quadrant.height + CHANNEL + max(LINK_TOP, (LINK_BOTTOM + LINK_TOP + stack) / 2)
        lower = (LINK_BOTTOM, LINK_TOP)
        upper = (quadrant.height + CHANNEL + LINK_BOTTOM, quadrant.height + CHANNEL + LINK_TOP)
        links = [upper, lower, upper, lower]
        least = 2 * (fifo[0] + STRIP_MIN)

        def utilization(width):
            column = SfuColumn(fifo, width, height, links)
            rows, taps = column.rows()
            return (sfu_area + taps) / rows

        width = least
        if utilization(least) > TARGET_UTILIZATION:
            width = solve(least, 200.0, lambda w: -utilization(w), -TARGET_UTILIZATION)
        return SfuColumn(fifo, width, height, links)

    # the die aspect fixes the quadrant width for each band; the band is then set for 64% rows
    def quadrant_for(band):
        quadrant = Quadrant(bank, band, 0.0, outer, inner, inset)
        for _ in range(4):
            column = sfu_for(quadrant)
            die_height = 2 * DIE_MARGIN + 2 * quadrant.height + CHANNEL
            width = (DIE_ASPECT * die_height - 2 * DIE_MARGIN - 2 * CHANNEL - column.width) / 2
            channel = (width - outer - inner - 8 * bank[0]) / 4
            quadrant = Quadrant(bank, band, channel, outer, inner, inset)
        return quadrant

    # Against a die-area goal the height comes first: the tallest quadrant, on
    # the 2.16 um grid, whose die stays within the goal. The band and the lane
    # channels are what is left, and the wires are then only reported.
    if die_area:
        best = None
        for rows in range(int(2 * bank[1] / 2.16), int(600 / 2.16)):
            band = round(rows * 2.16 - 2 * bank[1] - 2 * inset, 4)
            if band <= 0:
                continue
            quadrant = quadrant_for(band)
            plan = die_plan(quadrant, sfu_for(quadrant))
            if plan["die"][2] * plan["die"][3] > die_area:
                break
            best = quadrant
        if best is None or best.channel < CHANNEL_MIN:
            sys.exit("floorplan.py: no outline within %.0f um2 keeps a lane channel of %.0f um" % (die_area, CHANNEL_MIN))
        return best, sfu_for(best)

    def utilization(band):
        rows, taps = quadrant_for(band).rows()
        return (quad_area + taps) / rows

    least = min_band
    if quadrant_for(least).channel < CHANNEL_MIN:
        least = solve(min_band, 200.0, lambda b: quadrant_for(b).channel, CHANNEL_MIN)
    band = least
    if utilization(least) > TARGET_UTILIZATION:
        band = solve(least, 200.0, lambda b: -utilization(b), -TARGET_UTILIZATION)
    quadrant = quadrant_for(band)
    column = sfu_for(quadrant)
    return quadrant, column


def die_plan(quadrant, column):
    die_width = snap_up(2 * DIE_MARGIN + 2 * quadrant.width + 2 * CHANNEL + column.width, 2 * SITE_WIDTH)
    die_height = snap_up(2 * DIE_MARGIN + 2 * quadrant.height + CHANNEL, 2.16)
    # Every partition pin must land on a track of the top: R0 origins on the
    # 0.144 um grid that M3 and M5 share, mirrored ones where x + width meets
    # twice the M5 track offset, and every y on the M4 grid. Margins round up
    # and channels down, so no margin falls under 10 um and no channel over 12.
    west_x = snap_up(DIE_MARGIN, TRACK_GRID_X)
    sfu_x = snap_down(west_x + quadrant.width + CHANNEL, TRACK_GRID_X)
    east_x = snap_down(sfu_x + column.width + CHANNEL, M5_PITCH)
    while abs((east_x + quadrant.width - 2 * M5_OFFSET) / M5_PITCH
              - round((east_x + quadrant.width - 2 * M5_OFFSET) / M5_PITCH)) > 1e-6:
        east_x = round(east_x - 0.001, 4)
    lower_y = snap_up(DIE_MARGIN, M4_PITCH)
    upper_y = snap_down(lower_y + quadrant.height + CHANNEL, M4_PITCH)
    west_x, sfu_x, east_x, lower_y, upper_y = (round(v, 4) for v in (west_x, sfu_x, east_x, lower_y, upper_y))
    return {
        "die": [0.0, 0.0, die_width, die_height],
        "instances": {
            "u_quad0": [west_x, upper_y, "R0"],
            "u_quad1": [west_x, lower_y, "R0"],
            "u_quad2": [east_x, upper_y, "MY"],
            "u_quad3": [east_x, lower_y, "MY"],
            "u_sfu": [sfu_x, lower_y, "R0"],
        },
        "top_region": [round(v, 4) for v in (sfu_x, lower_y + column.height + CHANNEL, sfu_x + column.width,
                                             die_height - DIE_MARGIN)],
    }


def synthesized_area(build, level, sizes):
    """Area of the final revision, or of the base grown by the reuse latch's 8%."""
    final = os.path.join(build, "final", level, "synth.v")
    base = os.path.join(build, "base", level, "synth.v")
    if os.path.exists(final):
        source, growth = final, 1.0
    elif os.path.exists(base):
        source, growth = base, FINAL_GROWTH
    else:
        sys.exit("floorplan.py: no synthesized netlist of %s under %s" % (level, build))
    area, flops, macros, unknown = cell_area(netlist_cells(source), sizes)
    if unknown:
        sys.exit("floorplan.py: masters without a LEF size in %s: %s" % (source, " ".join(sorted(unknown)[:10])))
    return {"netlist": source, "growth": growth, "cell_area": round(area, 1),
            "sized_area": round(area * growth, 1), "flops": flops, "macros": macros}


def write_tcl(path, values):
    with open(path, "w") as out:
        out.write("# Generated by flow/floorplan.py; do not edit.\n")
        for key, value in values.items():
            if isinstance(value, (list, tuple)):
                value = "{%s}" % " ".join(str(v) for v in value)
            out.write("set ::floorplan(%s) %s\n" % (key, value))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", required=True, help="folder for floorplan.json and the per-level Tcl and make files")
    parser.add_argument("--estimate", action="append", default=[], metavar="LEVEL=UM2",
                        help="first cut before synthesis: standard-cell area of a level, final revision")
    parser.add_argument("--arrangement", choices=sorted(ARRANGEMENTS), default="flush",
                        help="flush: bank rows on the north and south edges; inset: bank rows set in by --inset")
    parser.add_argument("--inset", type=float, default=None,
                        help="rows between each bank row and its edge, um (inset arrangement)")
    parser.add_argument("--die-area", type=float, default=None, metavar="UM2",
                        help="largest die within this area; the band follows from the height")
    parser.add_argument("--band-wires", type=int, default=BAND_WIRES,
                        help="wires across the worst cut of the band, from a placed quadrant")
    args = parser.parse_args()
    inset = ARRANGEMENTS[args.arrangement] if args.inset is None else args.inset
    if args.arrangement == "flush" and inset:
        sys.exit("floorplan.py: the flush arrangement has no inset")
    inset = snap_up(inset, 2.16)
    min_band = max(45.0, args.band_wires / (BAND_TRACKS_PER_UM * BAND_USAGE))

    lef = os.path.join(args.platform, "lef")
    sizes = lef_sizes([os.path.join(lef, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", BANK_MACRO + ".lef", FIFO_MACRO + ".lef")])
    bank = sizes[BANK_MACRO]
    fifo = sizes[FIFO_MACRO]

    estimates = dict(item.split("=") for item in args.estimate)
    levels = {}
    for level in ("smrf_quad", "smrf_sfu"):
        if level in estimates:
            area = float(estimates[level])
            levels[level] = {"netlist": "estimate", "growth": 1.0, "cell_area": area, "sized_area": area}
        else:
            levels[level] = synthesized_area(args.build, level, sizes)
    quad = levels["smrf_quad"]
    sfu = levels["smrf_sfu"]

    # strips at the outer and inner edge: the ALU pins spread over the whole edge
    outer = STRIP_MIN
    inner = STRIP_MIN
    quadrant, column = derive(quad["sized_area"], sfu["sized_area"], bank, fifo, outer, inner,
                              inset, args.die_area, min_band)
    band_bottom = round(inset + quadrant.bank_height, 4)
    band_top = round(quadrant.height - inset - quadrant.bank_height, 4)
    # east-west tracks at a cut through a bank column: the band and both strips
    tracks = BAND_TRACKS_PER_UM * (band_top - band_bottom + 2 * inset)
    quad_rows, quad_taps = quadrant.rows()
    sfu_rows, sfu_taps = column.rows()
    die = die_plan(quadrant, column)

    plan = {
        "inputs": {"smrf_quad": quad, "smrf_sfu": sfu, "target_utilization": TARGET_UTILIZATION,
                   "halo": HALO, "channel": CHANNEL, "die_margin": DIE_MARGIN},
        "smrf_quad": {
            "arrangement": args.arrangement, "inset": inset,
            "size": [quadrant.width, quadrant.height], "band": [band_bottom, band_top],
            "cut_tracks": round(tracks), "cut_wires": args.band_wires,
            "lane_channel": round(quadrant.channel, 3), "outer_strip": outer, "inner_strip": inner,
            "rows_um2": round(quad_rows, 1), "taps_um2": round(quad_taps, 1),
            "utilization": round((quad["sized_area"] + quad_taps) / quad_rows, 4),
            "banks": quadrant.banks(),
            "links": [LINK_BOTTOM, LINK_TOP],
        },
        "smrf_sfu": {
            "size": [column.width, column.height], "rows_um2": round(sfu_rows, 1), "taps_um2": round(sfu_taps, 1),
            "utilization": round((sfu["sized_area"] + sfu_taps) / sfu_rows, 4),
            "fifos": column.fifos(),
        },
        "smrf": die,
    }
    plan["smrf"]["aspect"] = round(die["die"][2] / die["die"][3], 4)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump(plan, out, indent=1)

    # the flush arrangement writes the same files as before there was a choice
    shape = {"arrangement": args.arrangement, "inset": inset} if inset else {}
    write_tcl(os.path.join(args.out, "smrf_quad.tcl"), {
        "width": quadrant.width, "height": quadrant.height, **shape,
        "band_bottom": band_bottom, "band_top": band_top,
        "outer_strip": outer, "inner_strip": inner, "lane_pitch": round(quadrant.lane_pitch, 4),
        "channel": round(quadrant.channel, 4), "link_bottom": LINK_BOTTOM, "link_top": LINK_TOP,
    })
    with open(os.path.join(args.out, "smrf_quad.tcl"), "a") as out:
        for lane, bank_index, x, y, orientation in quadrant.banks():
            out.write("set ::floorplan(bank,%d,%d) {%s %s %s}\n" % (lane, bank_index, x, y, orientation))
    write_tcl(os.path.join(args.out, "smrf_sfu.tcl"), {
        "width": column.width, "height": column.height,
        "quad_height": quadrant.height, "quad_width": quadrant.width,
        "link_bottom": LINK_BOTTOM, "link_top": LINK_TOP, "channel": CHANNEL,
        "upper_offset": quadrant.height + CHANNEL,
    })
    with open(os.path.join(args.out, "smrf_sfu.tcl"), "a") as out:
        for quadrant_index, slice_index, x, y, orientation in column.fifos():
            out.write("set ::floorplan(fifo,%d,%d) {%s %s %s}\n" % (quadrant_index, slice_index, x, y, orientation))
    instances = [" ".join(str(v) for v in [name] + place) for name, place in die["instances"].items()]
    write_tcl(os.path.join(args.out, "smrf.tcl"), {
        "width": die["die"][2], "height": die["die"][3], "margin": DIE_MARGIN, "channel": CHANNEL,
        "quad_width": quadrant.width, "quad_height": quadrant.height,
        "sfu_width": column.width, "sfu_height": column.height,
        "top_region": die["top_region"],
    })
    with open(os.path.join(args.out, "smrf.tcl"), "a") as out:
        for line in instances:
            name, x, y, orientation = line.split()
            out.write("set ::floorplan(place,%s) {%s %s %s}\n" % (name, x, y, orientation))

    # The south-edge pins of the SFU column and of the top leave no room for the
    # grid's vias to the two south rails, which sign-off then read with 19% and
    # 6.4% of IR drop, so their rows start two rows up.
    core_bottom = {"smrf_quad": 0, "smrf_sfu": 2 * ROW_HEIGHT, "smrf": 2 * ROW_HEIGHT}
    for level, (width, height) in (("smrf_quad", (quadrant.width, quadrant.height)),
                                   ("smrf_sfu", (column.width, column.height)),
                                   ("smrf", (die["die"][2], die["die"][3]))):
        with open(os.path.join(args.out, level + ".mk"), "w") as out:
            out.write("# Generated by flow/floorplan.py; do not edit.\n")
            out.write("export DIE_AREA = 0 0 %s %s\n" % (width, height))
            out.write("export CORE_AREA = 0 %s %s %s\n" % (core_bottom[level], width, height))

    print("smrf_quad  %.3f x %.3f um, %s, band %.2f um, lane channel %.2f um, rows %.0f um2, utilization %.1f%%"
          % (quadrant.width, quadrant.height, args.arrangement if not inset else "inset %.2f um" % inset,
             band_top - band_bottom, quadrant.channel, quad_rows, 100 * plan["smrf_quad"]["utilization"]))
    print("smrf_quad  %d east-west tracks at a bank column for %d wires (%.0f%%)"
          % (tracks, args.band_wires, 100 * args.band_wires / tracks))
    if plan["smrf_quad"]["utilization"] > TARGET_UTILIZATION:
        print("smrf_quad  rows start above %.0f%%" % (100 * TARGET_UTILIZATION))
    print("smrf_sfu   %.3f x %.3f um, rows %.0f um2, utilization %.1f%%"
          % (column.width, column.height, sfu_rows, 100 * plan["smrf_sfu"]["utilization"]))
    print("smrf       %.3f x %.3f um, aspect %.3f, %.0f um2"
          % (die["die"][2], die["die"][3], plan["smrf"]["aspect"], die["die"][2] * die["die"][3]))
    print("sized from %s (x%.2f) and %s (x%.2f)" % (quad["netlist"], quad["growth"], sfu["netlist"], sfu["growth"]))


if __name__ == "__main__":
    main()
