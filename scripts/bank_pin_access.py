#!/usr/bin/env python3
"""Whether the router finds an access point on every pin of a bank placed upright or turned."""

import argparse
import os
import re
import subprocess
import sys

# orientation and lower-left corner of the north and south bank, and the die height.
# Upright banks face each other with their M4 pins (the present quadrant); turned
# ones put the pins on their long edge, across a 20 um channel, with the pins on
# the M5 tracks and the edge on an M4 track.
CASES = {
    "upright": ("MY 12.288 0", "R0 48.288 0", 84.0),
    "turned": ("MYR90 12.288 43.728", "R270 12.288 4.808", 60.48),
    "turned-mirrored": ("R90 12.312 43.728", "MXR90 12.312 4.808", 60.48),
}


def netlist(lef_path, path):
    with open(lef_path) as lef:
        pins = re.findall(r"PIN (\S+)\n\s+DIRECTION (\w+)", lef.read())
    pins = [(name, direction) for name, direction in pins if name not in ("VDD", "VSS")]
    ports = []
    lines = []
    for bank in (0, 1):
        connections = []
        for name, direction in pins:
            port = "b%d_%s" % (bank, re.sub(r"\W", "_", name))
            ports.append(port)
            lines.append("  %s %s;" % ("output" if direction == "OUTPUT" else "input", port))
            connections.append(".%s(%s)" % (name, port))
        lines.append("  fakeram_256x128 bank%d (%s);" % (bank, ", ".join(connections)))
    with open(path, "w") as out:
        out.write("module bank_pair(%s);\n%s\nendmodule\n" % (", ".join(ports), "\n".join(lines)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the netlist and logs")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--tool", default="openroad")
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    path = os.path.join(args.work, "bank_pair.v")
    netlist(os.path.join(args.platform, "lef/fakeram_256x128.lef"), path)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "bank_pin_access.tcl")
    results = {}
    for case in args.case or sorted(CASES):
        north, south, height = CASES[case]
        env = dict(os.environ, PLATFORM_DIR=args.platform, ACCESS_NETLIST=path, ACCESS_NORTH=north,
                   ACCESS_SOUTH=south, ACCESS_HEIGHT=str(height))
        log = os.path.join(args.work, case + ".log")
        with open(log, "w") as out:
            subprocess.run([args.tool, "-threads", "1", "-no_splash", "-exit", script], env=env, stdout=out,
                           stderr=subprocess.STDOUT, cwd=args.work)
        text = open(log).read()
        missing = re.findall(r"No access point for (\S+)", text)
        if "every pin of both banks has an access point" in text:
            results[case] = "access on every pin"
        elif missing:
            results[case] = "no access point: %s" % " ".join(missing)
        else:
            results[case] = "no answer (see %s)" % log
        print("%-16s %-22s %-22s %s" % (case, north, south, results[case]))
    # upright banks are the quadrant's today and route, so a miss there is the test's own fault
    if "upright" in results and results["upright"] != "access on every pin":
        sys.exit("bank_pin_access.py: the upright banks found no access either, so the test itself is wrong")


if __name__ == "__main__":
    main()
