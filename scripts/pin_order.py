#!/usr/bin/env python3
"""Pin order of a level for chip integration, from its final DEF: one row a signal pin."""

import argparse
import csv
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError("no PINS section in %s" % path)

    pins = []
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (direction and layer and place):
            raise ValueError("pin %s: no direction, layer or place" % name)
        x = int(place.group(1)) + (int(layer.group(2)) + int(layer.group(4))) // 2
        y = int(place.group(2)) + (int(layer.group(3)) + int(layer.group(5))) // 2
        pins.append((name, direction.group(1).lower(), layer.group(1), x, y))
    return units, die, pins


def side_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_path)
    rows = []
    for name, direction, layer, x, y in pins:
        side = side_of(x, y, die)
        offset = y - die[1] if side in ("west", "east") else x - die[0]
        rows.append((side, offset, name, direction, layer, x, y))

    # each edge counter-clockwise from the south-west corner
    edge_order = {"south": 0, "east": 1, "north": 2, "west": 3}
    rows.sort(key=lambda row: (edge_order[row[0]], row[1] if row[0] in ("south", "east") else -row[1]))

    # order counts from 1 on each edge, in the direction above
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "direction", "side", "order", "layer", "offset_um", "x_um", "y_um"])
        counts = {}
        for side, offset, name, direction, layer, x, y in rows:
            counts[side] = counts.get(side, 0) + 1
            writer.writerow([name, direction, side, counts[side], layer, "%.3f" % (offset / units),
                             "%.3f" % (x / units), "%.3f" % (y / units)])
    print("pin_order: %d pins of %s" % (len(rows), args.def_path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
