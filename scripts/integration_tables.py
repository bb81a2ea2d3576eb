#!/usr/bin/env python3
"""Layout tables of the integration notes, written from the hand-off views of both revisions."""

import argparse
import csv
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import read_netlists  # noqa: E402
from scan_shift import trace  # noqa: E402

OWN_NAMES = ("clk", "rst_n", "ring_clk", "ring_rst_n", "scan_en", "test_mode")
SIDES = ("north", "east", "south", "west")


def interface_of(pin):
    name = pin.split("[")[0]
    if name in OWN_NAMES:
        return name
    match = re.match(r"(sched\d|alu\d)_", name)
    if match:
        return match.group(1) + "_"
    for prefix in ("ring_", "sfu_", "mem_", "scan_in", "scan_out"):
        if name.startswith(prefix):
            return prefix
    return name


def read_def_layout(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    blocks = []
    for name, cell, x, y, orient in re.findall(
            r"^\s*- (\S+) (smrf_\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", section, re.M):
        blocks.append((name, cell, int(x), int(y), orient))

    # supply pins: every shape of a SPECIAL pin, moved to its place
    supply = {}
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in pins.split("\n    - ")[1:]:
        if "+ SPECIAL" not in entry:
            continue
        net = entry.split()[0]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b", entry)
        if not place:
            raise ValueError("%s: supply pin %s is not placed upright" % (path, net))
        px, py = int(place.group(1)), int(place.group(2))
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            supply.setdefault((net, layer), []).append(
                (px + int(x0), py + int(y0), px + int(x1), py + int(y1)))
    return units, die, blocks, supply


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for macro, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+) ;", text, re.S | re.M):
            sizes[macro] = (float(width), float(height))
    return sizes


def read_budgets(path):
    """{port: (clock, max delay in ps)} of every set_input_delay and set_output_delay -max."""
    budgets = {}
    pattern = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -max .*"
                         r"\[get_ports \{([^}]*)\}\]\s*$")
    for line in open(path):
        match = pattern.match(line)
        if match:
            for port in match.group(4).split():
                budgets[port] = (match.group(3), float(match.group(2)))
    return budgets


def chain_lengths(folder):
    """{scan_in bit: (block, flops)} of the top's chains, from the hand-off netlists."""
    modules = read_netlists([os.path.join(folder, "netlist", name + ".v") for name in ("smrf", "smrf_quad", "smrf_sfu")])
    found = {}
    for index, chain in trace("smrf", modules, {}).items():
        names = {flop.split("/")[0] if "/" in flop else "top" for flop, _ in chain["flops"]}
        found[index] = (", ".join(sorted(names)), len(chain["flops"]))
    return found


def read_clock_ports(path):
    ports = set()
    for line in open(path):
        match = re.match(r"^create_clock .*\[get_ports \{([^}]*)\}\]", line)
        if match:
            ports.update(match.group(1).split())
    return ports


def read_pin_file(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def um(value, units):
    return "%.3f" % (value / units)


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (str(cell) if str(cell) else "\\-"))
    return lines + [""]


def span(form, low, high):
    return form % low if low == high else (form + " to " + form) % (low, high)


def count_span(values):
    if not values:
        return "\\-"
    return span("%s", "{:,}".format(min(values)), "{:,}".format(max(values)))


def budget_text(values, clock=False):
    if not values:
        return "clock" if clock else "none (asynchronous)"
    clocks = sorted({clock for clock, _ in values})
    delays = ["{:,g}".format(delay) for delay in sorted({delay for _, delay in values})]
    text = delays[0] + " ps" if len(delays) == 1 else "%s to %s ps" % (delays[0], delays[-1])
    return "%s (``%s``)" % (text, "``, ``".join(clocks))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="hand-off folder of the base revision")
    parser.add_argument("--final", required=True, help="hand-off folder of the final revision")
    parser.add_argument("--runs", required=True, help="the layout runs that the folders hold, for the text")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top_def = os.path.join(args.base, "def", "smrf.def")
    units, die, blocks, supply = read_def_layout(top_def)
    sizes = read_sizes([os.path.join(args.base, "lef", name + ".lef") for name in ("smrf_quad", "smrf_sfu")])
    pins = read_pin_file(os.path.join(args.base, "pins", "smrf.csv"))
    func = read_budgets(os.path.join(args.base, "sdc", "smrf_func_slow.sdc"))
    shift = read_budgets(os.path.join(args.base, "sdc", "smrf_shift_slow.sdc"))
    clock_ports = read_clock_ports(os.path.join(args.base, "sdc", "smrf_func_slow.sdc"))
    arrivals = {revision: read_pin_file(os.path.join(folder, "sdc", "clock_arrival.csv"))
                for revision, folder in (("base", args.base), ("final", args.final))}

    # the final revision against the base, file by file
    same = []
    for part in ("pins/smrf.csv", "pins/smrf_quad.csv", "pins/smrf_sfu.csv"):
        same.append(read_pin_file(os.path.join(args.base, part)) == read_pin_file(os.path.join(args.final, part)))
    final_units, final_die, final_blocks, final_supply = read_def_layout(os.path.join(args.final, "def", "smrf.def"))
    same.append((units, die, blocks, supply) == (final_units, final_die, final_blocks, final_supply))
    same.append(func == read_budgets(os.path.join(args.final, "sdc", "smrf_func_slow.sdc")))
    same.append(shift == read_budgets(os.path.join(args.final, "sdc", "smrf_shift_slow.sdc")))

    out = [".. Generated by scripts/integration_tables.py from the hand-off views (make integration-tables).",
           "   Do not edit: run it again on new views.", ""]

    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    out += ["The figures below are read from the hand-off views of %s." % args.runs,
            "The final revision's pin files, outline, partition places, supply pins and port budgets %s the"
            " base revision's." 
            % ("equal" if all(same) else "**differ from**"), ""]

    out += ["Outline and partitions", "~~~~~~~~~~~~~~~~~~~~~~", ""]
    rows = [["``smrf``", "die", "0.000, 0.000", "N", "%.3f x %.3f" % (width, height)]]
    for name, cell, x, y, orient in sorted(blocks):
        size = sizes.get(cell)
        rows.append(["``%s``" % name, "``%s``" % cell, "%s, %s" % (um(x, units), um(y, units)), orient,
                     "%.3f x %.3f" % size if size else "not in the views"])
    out += table(["instance", "cell", "origin (um)", "orientation", "size (um)"], rows)
    out += ["The die is %.3f x %.3f um (%s um2, aspect %.3f:1)." % (width, height, "{:,.0f}".format(width * height),
                                                                    width / height), ""]

    out += ["Signal pins by interface", "~~~~~~~~~~~~~~~~~~~~~~~~", ""]
    groups = {}
    for pin in pins:
        groups.setdefault(interface_of(pin["pin"]), []).append(pin)
    rows = []
    order = {side: index for index, side in enumerate(SIDES)}
    for name, members in sorted(groups.items(), key=lambda item: (
            min(order[pin["side"]] for pin in item[1]), min(float(pin["offset_um"]) for pin in item[1]))):
        for side in sorted({pin["side"] for pin in members}, key=order.get):
            edge = [pin for pin in members if pin["side"] == side]
            offsets = sorted(float(pin["offset_um"]) for pin in edge)
            numbers = sorted(int(pin["order"]) for pin in edge)
            clocked = all(pin["pin"] in clock_ports for pin in edge)
            rows.append(["``%s``" % name, len(edge), side, ", ".join(sorted({pin["layer"] for pin in edge})),
                         span("%.3f", offsets[0], offsets[-1]), span("%d", numbers[0], numbers[-1]),
                         budget_text([func[pin["pin"]] for pin in edge if pin["pin"] in func], clocked),
                         budget_text([shift[pin["pin"]] for pin in edge if pin["pin"] in shift], clocked)])
    out += table(["interface", "pins", "edge", "layer", "place on the edge (um)", "order on the edge",
                  "budget outside, func", "budget outside, shift"], rows)

    # buses whose bits do not run in index order along their edge
    buses = {}
    for pin in pins:
        match = re.match(r"(\w+)\[(\d+)\]$", pin["pin"])
        if match:
            buses.setdefault((match.group(1), pin["side"]), []).append((int(pin["order"]), int(match.group(2))))
    scrambled = []
    for (bus, side), bits in sorted(buses.items()):
        indices = [index for _, index in sorted(bits)]
        if len(indices) > 2 and indices != sorted(indices) and indices != sorted(indices, reverse=True):
            scrambled.append("``%s``" % bus)
    if scrambled:
        out += ["These buses are not placed in bit order along their edge, so only the pin files give their"
                " order: %s." % ", ".join(scrambled), ""]

    out += ["Supply pins", "~~~~~~~~~~~", ""]
    rows = []
    beyond = []
    for (net, layer), shapes in sorted(supply.items()):
        vertical = sum(1 for s in shapes if (s[3] - s[1]) > (s[2] - s[0])) * 2 > len(shapes)
        widths = sorted({(s[2] - s[0]) if vertical else (s[3] - s[1]) for s in shapes})
        centres = sorted(((s[0] + s[2]) // 2) if vertical else ((s[1] + s[3]) // 2) for s in shapes)
        steps = [b - a for a, b in zip(centres, centres[1:]) if b > a]
        pitch = "%.3f" % (statistics.median(steps) / units) if len(steps) > 1 else "%d places" % len(set(centres))
        rows.append(["``%s``" % net, layer, "{:,}".format(len(shapes)), "vertical" if vertical else "horizontal",
                     ", ".join(um(w, units) for w in widths), pitch,
                     span("%s", um(centres[0], units), um(centres[-1], units))])
        past = {"west": max(die[0] - s[0] for s in shapes), "south": max(die[1] - s[1] for s in shapes),
                "east": max(s[2] - die[2] for s in shapes), "north": max(s[3] - die[3] for s in shapes)}
        for side, reach in past.items():
            if reach > 0:
                count = sum(1 for s in shapes if {"west": die[0] - s[0], "south": die[1] - s[1],
                                                  "east": s[2] - die[2], "north": s[3] - die[3]}[side] > 0)
                beyond.append("%d %s shapes of ``%s`` reach %s um past the %s edge"
                              % (count, layer, net, um(reach, units), side))
    out += table(["net", "layer", "shapes", "direction", "width (um)", "pitch (um)", "centres (um)"], rows)
    if beyond:
        out += ["Shapes past the die edge:", ""] + ["* %s" % line for line in beyond] + [""]

    out += ["Scan chains", "~~~~~~~~~~~", ""]
    chains = {"base": chain_lengths(args.base), "final": chain_lengths(args.final)}
    groups = []
    for index in sorted(chains["base"]):
        block = chains["base"][index][0]
        clock = shift.get("scan_in[%d]" % index, ("",))[0]
        if groups and groups[-1][0] == (block, clock):
            groups[-1][1].append(index)
        else:
            groups.append(((block, clock), [index]))
    rows = []
    for (block, clock), indices in groups:
        lengths = {revision: [chains[revision][index][1] for index in indices if index in chains[revision]]
                   for revision in chains}
        rows.append([span("%d", indices[0], indices[-1]), "``%s``" % block if block != "top" else "top",
                     "``%s``" % clock if clock else "\\-", count_span(lengths["base"]), count_span(lengths["final"])])
    out += table(["scan_in and scan_out bits", "through", "shift clock", "flops a chain, base",
                  "flops a chain, final"], rows)

    out += ["Clock arrival", "~~~~~~~~~~~~~", ""]
    means = {}
    for revision, entries in arrivals.items():
        for entry in entries:
            if entry["mode"] == "func":
                key = (entry["level"], entry["clock"], entry["corner"], entry["period_ps"])
                means.setdefault(key, {})[revision] = entry["mean_arrival_ps"]
    levels = ["smrf", "smrf_quad", "smrf_sfu"]
    corners = ["slow", "typical", "fast"]
    rows = []
    for key in sorted(means, key=lambda key: (levels.index(key[0]), key[1], corners.index(key[2]))):
        level, clock, corner, period = key
        rows.append(["``%s``" % level, "``%s``" % clock, corner, "{:,g}".format(float(period)),
                     "%.1f" % float(means[key].get("base", "nan")), "%.1f" % float(means[key].get("final", "nan"))])
    out += table(["level", "clock", "corner", "period (ps)", "mean arrival, base (ps)", "mean arrival, final (ps)"],
                 rows)

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print("integration_tables: %s written, final %s base" % (args.out, "equals" if all(same) else "differs from"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
