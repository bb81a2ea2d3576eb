#!/usr/bin/env python3
"""Macro placement of a level's final layout against its base layout, from the two DEFs, and on request its boundary."""

import argparse
import fnmatch
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)


def read_macros(path, patterns):
    units = None
    macros = {}
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            text, statement = statement.strip(), ""
            fields = text.split(None, 3)
            if len(fields) < 3 or fields[0] != "-":
                raise ValueError("%s: unreadable component: %s" % (path, text[:120]))
            cell = fields[2]
            if not any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns):
                continue
            match = COMPONENT.match(text)
            if not match:
                raise ValueError("%s: macro %s is not placed" % (path, fields[1]))
            name, cell, _, x, y, orient = match.groups()
            macros[name] = (cell, int(x), int(y), orient)
        else:
            raise ValueError("%s: no complete COMPONENTS section" % path)
    if units is None:
        raise ValueError("%s: no UNITS DISTANCE MICRONS" % path)
    return units, macros


def read_boundary(path):
    """DIEAREA, the rows and each pin's whole entry (direction, shapes, layer and place)."""
    text = open(path).read()
    die = re.search(r"^DIEAREA .*;$", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (die and section):
        raise ValueError("%s: no DIEAREA or no PINS section" % path)
    rows = re.findall(r"^ROW .*;$", text, re.M)
    pins = {}
    for entry in re.split(r"\n\s*- ", section.group(1))[1:]:
        words = entry.split()
        pins[words[0]] = " ".join(words[1:])
    return die.group(0), rows, pins


def compare_boundary(base_path, final_path):
    base_die, base_rows, base_pins = read_boundary(base_path)
    final_die, final_rows, final_pins = read_boundary(final_path)
    problems = []
    if base_die != final_die:
        problems.append("outline: %s in the base layout, %s in the final" % (base_die, final_die))
    if base_rows != final_rows:
        problems.append("rows: %d in the base layout, %d in the final, not the same" % (len(base_rows), len(final_rows)))
    for name in sorted(set(base_pins) - set(final_pins)):
        problems.append("pin %s: in the base layout only" % name)
    for name in sorted(set(final_pins) - set(base_pins)):
        problems.append("pin %s: in the final layout only" % name)
    for name in sorted(set(base_pins) & set(final_pins)):
        if base_pins[name] != final_pins[name]:
            problems.append("pin %s: %s in the base layout, %s in the final"
                            % (name, base_pins[name][:160], final_pins[name][:160]))
    if not base_pins:
        problems.append("no pin in the base layout")
    return len(base_pins), problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, help="DEF of the base revision")
    parser.add_argument("--final", required=True, help="DEF of the final revision")
    parser.add_argument("--macro", action="append", required=True, help="macro cell name or pattern")
    parser.add_argument("--boundary", action="store_true",
                        help="also the outline, rows and every pin, where the sign-off command's frozen check cannot run")
    args = parser.parse_args()

    try:
        base_units, base = read_macros(args.base, args.macro)
        final_units, final = read_macros(args.final, args.macro)
    except (OSError, ValueError) as error:
        print("MACROS FAIL %s: %s" % (args.level, error))
        return 1

    problems = []
    if base_units != final_units:
        problems.append("DEF units differ: %d and %d" % (base_units, final_units))
    if not base:
        problems.append("no macro of %s in the base layout" % ", ".join(args.macro))
    for name in sorted(set(base) - set(final)):
        problems.append("%s: in the base layout only" % name)
    for name in sorted(set(final) - set(base)):
        problems.append("%s: in the final layout only" % name)
    for name in sorted(set(base) & set(final)):
        was, now = base[name], final[name]
        if was != now:
            problems.append("%s: %s at (%.3f, %.3f) %s in the base layout, %s at (%.3f, %.3f) %s in the final"
                            % (name, was[0], was[1] / base_units, was[2] / base_units, was[3],
                               now[0], now[1] / final_units, now[2] / final_units, now[3]))

    pin_count = None
    if args.boundary:
        try:
            pin_count, boundary_problems = compare_boundary(args.base, args.final)
        except (OSError, ValueError) as error:
            print("MACROS FAIL %s: %s" % (args.level, error))
            return 1
        problems += boundary_problems

    for problem in problems:
        print("  " + problem)
    verdict = "FAIL" if problems else "PASS"
    pins = "" if pin_count is None else ", outline, rows and %d pins compared" % pin_count
    print("MACROS %s %s: %d macros in the base layout, %d in the final%s, %d differences"
          % (verdict, args.level, len(base), len(final), pins, len(problems)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
