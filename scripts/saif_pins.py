#!/usr/bin/env python3
"""Give every cell pin the activity of its net, so that a SAIF of nets annotates the netlist's pins."""

import argparse
import re
import sys

from netlist import NetlistError, read_netlists

NET_LINE = re.compile(r"^\s*\((\S+)((?:\s*\((?:T0|T1|TX|TZ|TB|TC|IG) \d+\))+)\)\s*$")


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_scopes(path):
    """Header lines and, for each scope path under the top, its nets' figures."""
    header = []
    scopes = {}
    stack = []
    with open(path) as saif:
        for line in saif:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                stack.append(unescape(stripped.split(None, 1)[1]))
            elif stripped == "(NET":
                stack.append(None)
            elif stripped == ")":
                if stack:
                    stack.pop()
            else:
                match = NET_LINE.match(line)
                names = [part for part in stack if part is not None]
                if match and names:
                    scopes.setdefault("/".join(names), {})[unescape(match.group(1))] = match.group(2).strip()
                elif not stack and stripped.startswith("(") and not stripped.startswith("(SAIFILE"):
                    header.append(stripped)
    return header, scopes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True, help="SAIF of nets from the simulator")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="the top's instance path in the SAIF, with /")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlist)
    except (NetlistError, OSError) as error:
        print("saif_pins: %s" % error)
        return 1
    header, scopes = read_scopes(args.saif)
    duration = None
    for line in header:
        match = re.match(r"^\(DURATION (\d+)\)", line)
        if match:
            duration = int(match.group(1))
    if duration is None:
        print("saif_pins: no DURATION in %s" % args.saif)
        return 1
    constants = {"1'b0": "(T0 %d) (T1 0) (TX 0) (TC 0)" % duration, "1'b1": "(T0 0) (T1 %d) (TX 0) (TC 0)" % duration}

    counts = {"pins": 0, "missing": 0}
    missing = []

    def write_scope(out, module_name, path, depth):
        nets = scopes.get(path)
        if nets is None:
            raise KeyError("no scope %s in the SAIF" % path)
        module = modules[module_name]
        aliases = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                aliases[target] = source
                aliases.setdefault(source, target)
        indent = " " * depth
        out.write("%s(NET\n" % indent)
        for net, figures in sorted(nets.items()):
            out.write("%s (%s %s)\n" % (indent, escape(net), figures))
        out.write("%s)\n" % indent)
        for master, name, connections in module.instances:
            if master in modules:
                out.write("%s(INSTANCE %s\n" % (indent, escape(name)))
                write_scope(out, master, path + "/" + name, depth + 1)
                out.write("%s)\n" % indent)
                continue
            lines = []
            for pin, bits in connections.items():
                # a bus pin of a memory counts down to bit 0
                names = [pin] if len(bits) == 1 else ["%s[%d]" % (pin, len(bits) - 1 - index) for index in range(len(bits))]
                for pin_name, bit in zip(names, bits):
                    figures = nets.get(bit) or nets.get(aliases.get(bit, "")) or constants.get(bit)
                    if figures is None:
                        counts["missing"] += 1
                        if len(missing) < 5:
                            missing.append("%s/%s/%s" % (path, name, pin_name))
                        continue
                    lines.append("%s  (%s %s)\n" % (indent, escape(pin_name), figures))
                    counts["pins"] += 1
            if lines:
                out.write("%s(INSTANCE %s\n%s (NET\n" % (indent, escape(name), indent))
                out.writelines(lines)
                out.write("%s )\n%s)\n" % (indent, indent))

    try:
        with open(args.out, "w") as out:
            out.write("(SAIFILE\n")
            for line in header:
                out.write(line + "\n")
            parts = args.scope.split("/")
            for depth, part in enumerate(parts):
                out.write("%s(INSTANCE %s\n" % (" " * depth, escape(part)))
            write_scope(out, args.top, args.scope, len(parts))
            for depth in reversed(range(len(parts))):
                out.write("%s)\n" % (" " * depth))
            out.write(")\n")
    except KeyError as error:
        print("saif_pins: %s" % error)
        return 1
    print("saif_pins: %d pins annotated, %d pins on nets the SAIF lacks%s"
          % (counts["pins"], counts["missing"], (", e.g. " + " ".join(missing)) if missing else ""))
    # Pins on nets that the simulator did not record would take default activity: refuse more than a few.
    return 1 if counts["missing"] > 0.01 * max(counts["pins"], 1) else 0


if __name__ == "__main__":
    sys.exit(main())
