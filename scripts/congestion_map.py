#!/usr/bin/env python3
"""Draw the global router's congestion report of a level over its macros, and sum it by area."""

import argparse
import collections
import re
import struct
import sys
import zlib

ENTRY = re.compile(r"violation type: (Horizontal|Vertical) congestion.*?comment: capacity:(\d+) usage:(\d+)"
                   r" congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def read_report(path):
    text = open(path).read()
    entries = [(kind, int(capacity), int(usage), int(over), tuple(float(v) for v in box))
               for kind, capacity, usage, over, *box in ENTRY.findall(text)]
    if text.count("violation type:") != len(entries):
        sys.exit("congestion_map: %s: %d entries, %d read" % (path, text.count("violation type:"), len(entries)))
    return entries


def read_macros(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sizes = {"fakeram_256x128": (16.72, 84.0), "fakeregfile_64x64": (8.36, 28.0)}
    macros = []
    for master, x, y, orient in re.findall(r"^\s*-\s+\S+\s+(fake\w+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                           text, re.M):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return die, macros


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(ratio):
    """Overflow over capacity: yellow at a little, red at 100% and more."""
    ratio = max(0.0, min(1.0, ratio))
    return (255, int(230 * (1 - ratio)), 0)


def draw(entries, die, macros, scale, path):
    width = int(die[2] * scale) + 1
    height = int(die[3] * scale) + 1
    pixels = bytearray(width * height * 3)

    def fill(box, rgb, outline=False):
        x0, y0, x1, y1 = (int(v * scale) for v in box)
        for y in range(max(0, y0), min(height, y1 + 1)):
            for x in range(max(0, x0), min(width, x1 + 1)):
                if outline and x0 < x < x1 and y0 < y < y1:
                    continue
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = bytes(rgb)

    for box in macros:
        fill(box, (40, 70, 40))
    worst = collections.defaultdict(float)
    for _, capacity, usage, over, box in entries:
        worst[box] = max(worst[box], over / max(capacity, 1))
    for box, ratio in worst.items():
        fill(box, colour(ratio))
    for box in macros:
        fill(box, (120, 200, 120), outline=True)
    fill((0, 0, die[2], die[3]), (200, 200, 200), outline=True)
    write_png(path, pixels, width, height)


def summary(entries, die, macros):
    """Overflow by direction, in the macro-free band, the edge strips and the rest."""
    ys = sorted({box[1] for box in macros} | {box[3] for box in macros})
    south_top = max(box[3] for box in macros if box[1] < die[3] / 2)
    north_bottom = min(box[1] for box in macros if box[1] >= die[3] / 2)
    south_bottom = min(box[1] for box in macros)
    north_top = max(box[3] for box in macros)
    totals = collections.Counter()
    for kind, capacity, usage, over, (x0, y0, x1, y1) in entries:
        y = (y0 + y1) / 2
        if south_top <= y <= north_bottom:
            area = "band"
        elif y < south_bottom or y > north_top:
            area = "edge strips"
        else:
            area = "bank rows"
        totals[(kind, area)] += over
    lines = ["overflow (tracks) by area, horizontal / vertical:"]
    for area in ("band", "bank rows", "edge strips"):
        lines.append("  %-12s %8d / %8d" % (area, totals[("Horizontal", area)], totals[("Vertical", area)]))
    lines.append("  %-12s %8d / %8d" % ("total", sum(v for (k, _), v in totals.items() if k == "Horizontal"),
                                        sum(v for (k, _), v in totals.items() if k == "Vertical")))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same level, for its die and macros")
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels a micron")
    args = parser.parse_args()
    entries = read_report(args.report)
    die, macros = read_macros(args.def_path)
    if not macros:
        sys.exit("congestion_map: no macro in %s" % args.def_path)
    print("%s: %d congested gcell edges" % (args.report, len(entries)))
    print(summary(entries, die, macros))
    if args.png:
        draw(entries, die, macros, args.scale, args.png)
    return 0


if __name__ == "__main__":
    sys.exit(main())
