#!/usr/bin/env python3
"""Hold the layouts to the targets that the sign-off command does not measure."""

import argparse
import fnmatch
import os
import re
import sys

import check_floorplan as floorplan

SLVT_LIMIT = 25.0
UTILIZATION_TARGET = {"final": 64.0, "base": 64.0 / 1.08}
UTILIZATION_TOLERANCE = 1.0
CHANNEL_LIMIT = 12.0
ASPECT = 1.3
ASPECT_TOLERANCE = 0.005
INSERTION_TARGET = 200.0
# We allow the window that the sign-off command gives port registers on ASAP7.
ARRIVAL_WINDOW = 30.0
BANK_LEAD = (0.0, 50.0)
IDLE_LIMIT = 15.0
PARTITIONS = ("smrf_quad", "smrf_sfu")
COPIES = {"smrf_quad": 4, "smrf_sfu": 1, "smrf": 1}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def vt_counts(design):
    slvt = 0
    total = 0
    for master, _ in design["components"].values():
        match = re.match(r"^\w+_ASAP7_75t_(L|SL|R)$", master)
        if not match or PHYSICAL.match(master):
            continue
        total += 1
        slvt += match.group(1) == "SL"
    return slvt, total


def read_clock_facts(path):
    """Arrivals by clock and group, from a timing facts file: (count, mean, min, max) in ps."""
    groups = {}
    tree = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:2] == ["FACT", "clock_tree"]:
                tree = words[2] == "1"
            elif words and words[0] == "CLOCK" and len(words) == 7:
                groups[(words[1], words[2])] = (int(words[3]),) + tuple(float(w) for w in words[4:])
    return tree, groups


def read_power(path):
    """Standard-cell power (mW) of a window by level: the quadrant counts its four copies."""
    groups = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) == 5 and words[0] == "POWER" and words[2] == "cells":
                groups[words[1]] = float(words[4])
    if not groups:
        raise ValueError("no standard-cell power in %s" % path)
    levels = {"smrf_quad": sum(value for group, value in groups.items() if group.startswith("u_quad")),
              "smrf_sfu": groups.get("u_sfu", 0.0), "smrf": groups.get("top", 0.0)}
    levels["block"] = sum(groups.values())
    return levels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True, choices=sorted(UTILIZATION_TARGET))
    parser.add_argument("--def", dest="defs", action="append", default=[], required=True,
                        help="LEVEL=DEF of the stage that is judged")
    parser.add_argument("--start-def", action="append", default=[], help="LEVEL=DEF of a partition's floorplan")
    parser.add_argument("--lef", action="append", default=[], help="a partition's abstract, for the top")
    parser.add_argument("--clocks", action="append", default=[],
                        help="LEVEL=FACTS of the level's timing at SS in func; flat=FACTS for the block")
    parser.add_argument("--power-load", help="power facts of the workload's full-load window")
    parser.add_argument("--power-idle", help="power facts of its idle window")
    parser.add_argument("--sdc", action="append", default=[], help="SDC files, for a clock slew limit")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    args = parser.parse_args()

    misses = []
    lines = []

    def miss(text):
        misses.append(text)

    try:
        sizes = floorplan.lef_sizes(args.lef_dir, args.lef)
        designs = {}
        for item in args.defs:
            level, path = item.split("=", 1)
            designs[level] = floorplan.read_def(path)
        for level in PARTITIONS + ("smrf",):
            if level not in designs:
                raise floorplan.Failure("no DEF of %s" % level)

        # SLVT share of cells, per level and over the block
        block_slvt = 0
        block_total = 0
        for level in PARTITIONS + ("smrf",):
            slvt, total = vt_counts(designs[level])
            share = 100.0 * slvt / total if total else 100.0
            lines.append("SLVT %s: %d of %d cells, %.1f%%" % (level, slvt, total, share))
            if share > SLVT_LIMIT:
                miss("SLVT share of %s is %.1f%%, over %.0f%%" % (level, share, SLVT_LIMIT))
            block_slvt += COPIES[level] * slvt
            block_total += COPIES[level] * total
        share = 100.0 * block_slvt / block_total
        lines.append("SLVT block: %d of %d cells, %.1f%%" % (block_slvt, block_total, share))
        if share > SLVT_LIMIT:
            miss("SLVT share of the block is %.1f%%, over %.0f%%" % (share, SLVT_LIMIT))

        # rows of each partition at its floorplan
        target = UTILIZATION_TARGET[args.revision]
        starts = dict(item.split("=", 1) for item in args.start_def)
        for level in PARTITIONS:
            if level not in starts:
                miss("no floorplan DEF of %s, so its starting utilization is not measured" % level)
                continue
            start = floorplan.read_def(starts[level])
            rows = floorplan.row_area(start, start["units"])
            cells = floorplan.standard_cell_area(start, sizes)
            utilization = 100.0 * cells / rows
            lines.append("rows %s: start at %.1f%% (%.0f of %.0f um2), target %.1f%% for the %s revision"
                         % (level, utilization, cells, rows, target, args.revision))
            if abs(utilization - target) > UTILIZATION_TOLERANCE:
                miss("rows of %s start at %.1f%%, target %.1f%%" % (level, utilization, target))

        # die aspect and channels between partitions
        top = designs["smrf"]
        units = top["units"]
        x0, y0, x1, y1 = [value / units for value in top["die"]]
        aspect = (x1 - x0) / (y1 - y0)
        lines.append("die: %.3f x %.3f um, aspect %.4f" % (x1 - x0, y1 - y0, aspect))
        if abs(aspect - ASPECT) > ASPECT_TOLERANCE * ASPECT:
            miss("die aspect %.4f, not %.1f:1" % (aspect, ASPECT))
        boxes = {name: box for name, box in floorplan.macro_boxes(top, sizes, units).items()
                 if box[0] in PARTITIONS}
        if len(boxes) != 5:
            miss("%d partitions placed at the top, not 5" % len(boxes))
        gaps = floorplan.channel_gaps(boxes)
        widest = max(gaps) if gaps else None
        lines.append("channels between partitions: %s um" % " ".join("%.2f" % gap for gap in sorted(set(gaps))))
        if widest is None or widest > CHANNEL_LIMIT + 1e-3:
            miss("widest channel between partitions is %s um, over %.0f um"
                 % ("unknown" if widest is None else "%.2f" % widest, CHANNEL_LIMIT))

        # pin sides and layers at every level
        for level in PARTITIONS + ("smrf",):
            pin_misses = []
            floorplan.check_pins(level, designs[level], {}, pin_misses, lines)
            for text in pin_misses:
                miss("%s %s" % (level, text))

        # clock insertion, balance and the banks' lead, from the timing runs at SS
        clocks = dict(item.split("=", 1) for item in args.clocks)
        for level in PARTITIONS + ("smrf", "flat"):
            if level not in clocks:
                miss("no timing of %s, so its clock arrivals are not measured" % level)
                continue
            tree, groups = read_clock_facts(clocks[level])
            if not tree:
                miss("%s has no clock tree yet, so its insertion and skew are not measured" % level)
                continue
            for (clock, group), (count, mean, low, high) in sorted(groups.items()):
                lines.append("clock %s %s %s: %d pins, mean %.1f ps, %.1f to %.1f, skew %.1f"
                             % (level, clock, group, count, mean, low, high, high - low))
            if level in PARTITIONS:
                count, mean, low, high = groups.get(("core_clk", "top"), (0, 0.0, 0.0, 0.0))
                if not count:
                    miss("%s: no register clocked by core_clk" % level)
                elif abs(mean - INSERTION_TARGET) > ARRIVAL_WINDOW:
                    miss("%s insertion %.1f ps, target %.0f ps" % (level, mean, INSERTION_TARGET))
                if level == "smrf_quad":
                    banks = groups.get(("core_clk", "top:memory"))
                    if banks and count:
                        lead = mean - banks[1]
                        lines.append("smrf_quad banks lead the lane registers by %.1f ps" % lead)
                        if not BANK_LEAD[0] <= lead <= BANK_LEAD[1]:
                            miss("smrf_quad banks lead by %.1f ps, not %.0f to %.0f" % (lead, *BANK_LEAD))
            if level == "flat":
                top_registers = groups.get(("core_clk", "top"))
                partitions = [value for (clock, group), value in groups.items()
                              if clock == "core_clk" and group.startswith("u_") and not group.endswith(":memory")]
                if not top_registers or not partitions:
                    miss("flat: arrivals at the top's or the partitions' registers are missing")
                else:
                    count = sum(value[0] for value in partitions)
                    mean = sum(value[0] * value[1] for value in partitions) / count
                    lines.append("flat core_clk: top registers %.1f ps, partition registers %.1f ps"
                                 % (top_registers[1], mean))
                    if abs(top_registers[1] - mean) > ARRIVAL_WINDOW:
                        miss("flat: the top's registers are %.1f ps from the partitions' mean arrival"
                             % (top_registers[1] - mean))

        # clock-tree slew, where an SDC limits it
        limited = []
        for path in args.sdc:
            with open(path) as sdc:
                if re.search(r"set_max_transition[^\n]*-clock_path", sdc.read()):
                    limited.append(os.path.basename(path))
        if limited:
            miss("an SDC limits the clock slew (%s), which this check does not measure yet" % " ".join(limited))
        else:
            lines.append("clock slew: no SDC limits it on clock paths")

        # idle standard-cell power against full load, from the workload's two windows
        if not args.power_load or not args.power_idle:
            miss("no power of the workload's windows, so the idle share is not measured")
        else:
            load = read_power(args.power_load)
            idle = read_power(args.power_idle)
            for level in PARTITIONS + ("smrf", "block"):
                if load[level] <= 0.0:
                    miss("no full-load power of %s" % level)
                    continue
                share = 100.0 * idle[level] / load[level]
                lines.append("idle power %s: %.3f of %.3f mW, %.1f%%" % (level, idle[level], load[level], share))
            share = 100.0 * idle["block"] / load["block"]
            if share > IDLE_LIMIT:
                miss("idle standard-cell power of the block is %.1f%% of full load, over %.0f%%" % (share, IDLE_LIMIT))
    except (OSError, ValueError, KeyError, IndexError, floorplan.Failure) as error:
        print("check_targets: cannot judge: %s" % error)
        return 2

    for line in lines:
        print("check_targets: " + line)
    for text in misses:
        print("check_targets: MISS " + text)
    print("check_targets: %s %s" % (args.revision, "FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
