#!/usr/bin/env python3
"""Judge one level's flow run from the facts of its database and its router report."""

import argparse
import math
import re
import sys


def read_facts(path):
    facts = {}
    details = {}
    with open(path) as source:
        for line in source:
            words = line.split(None, 2)
            if len(words) == 3 and words[0] == "FACT":
                facts[words[1]] = words[2].strip()
            elif len(words) == 3 and words[0] == "DETAIL":
                details.setdefault(words[1], []).append(words[2].strip())
    return facts, details


# A row keyed flow-LEVEL:KIND or flow-LEVEL-REVISION:KIND, whose reason starts with its figure
ROW_KEY = re.compile(r"flow-(?P<name>[^:\s]+):(?P<kind>setup|hold|markers)$")
SLACK_FIGURE = re.compile(r"worst (?P<figure>[+-]?\d+(\.\d+)?) ps(?=[,;]?(\s|$))")
COUNT_FIGURE = re.compile(r"count (?P<figure>\d+(,\d{3})*)(?=[,;]?(\s|$))")
ROW_FIGURE = {"setup": SLACK_FIGURE, "hold": SLACK_FIGURE, "markers": COUNT_FIGURE}


def flow_rows(path):
    rows = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split(None, 1)
            if not words or not words[0].startswith("flow-"):
                continue
            key = ROW_KEY.match(words[0])
            figure = key and ROW_FIGURE[key.group("kind")].match(words[1] if len(words) > 1 else "")
            if not figure:
                raise ValueError("%s line %d: cannot read the row %s (flow-LEVEL:setup or :hold with 'worst -17.1 ps', "
                                 "flow-LEVEL:markers with 'count 12')" % (path, number, words[0]))
            if (key.group("name"), key.group("kind")) in rows:
                raise ValueError("%s line %d: a second row %s" % (path, number, words[0]))
            value = figure.group("figure").replace(",", "")
            rows[(key.group("name"), key.group("kind"))] = (words[0], int(value) if key.group("kind") == "markers"
                                                          else float(value))
    return rows


def listed(rows, level, revision, kind):
    """The row of this revision, else the level's row: (key, figure), or None."""
    for name in ("%s-%s" % (level, revision), level):
        if (name, kind) in rows:
            return rows[(name, kind)]
    return None


def router_markers(path):
    count = 0
    with open(path) as report:
        for line in report:
            if line.lower().startswith("violation type:"):
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--revision", default="base")
    parser.add_argument("--facts", required=True)
    parser.add_argument("--drc", help="the router's violation report")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--placed", action="store_true", help="judge a placed database: routing is not judged")
    args = parser.parse_args()

    misses = []
    lines = []
    try:
        facts, details = read_facts(args.facts)
        rows = flow_rows(args.pending)
        needed = ["instances", "unmatched", "clocks_clean", "unconstrained", "macros_illegal", "supply_unconnected",
                  "nets_routed", "nets_unrouted", "setup_ws_ps", "hold_ws_ps"]
        absent = [name for name in needed if name not in facts]
        if absent:
            raise ValueError("facts missing: %s" % " ".join(absent))

        lines.append("%d instances, %s macros" % (int(facts["instances"]), facts.get("macros", "0")))
        if int(facts["unmatched"]):
            misses.append("%s constraint patterns match nothing: %s"
                          % (facts["unmatched"], "; ".join(details.get("unmatched", [])[:5])))
        if facts["clocks_clean"] != "1":
            misses.append("registers without a clock (%s.clocks)" % args.facts)
        if int(facts["unconstrained"]):
            misses.append("%s unconstrained endpoints, e.g. %s"
                          % (facts["unconstrained"], " ".join(details.get("unconstrained", [])[:3])))
        if int(facts["macros_illegal"]):
            misses.append("%s illegal macros: %s" % (facts["macros_illegal"], "; ".join(details.get("macro", [])[:5])))
        if int(facts["supply_unconnected"]):
            misses.append("%s supply pins on no supply net: %s"
                          % (facts["supply_unconnected"], "; ".join(details.get("supply", [])[:3])))
        grids = {name[5:]: value for name, value in facts.items() if name.startswith("grid_")}
        if not grids:
            misses.append("no supply net")
        for net, state in sorted(grids.items()):
            lines.append("supply %s %s" % (net, state))
            if state != "joined":
                misses.append("supply net %s is not in one piece, or some supply pins do not reach it" % net)

        if args.placed:
            lines.append("placed database: unrouted nets and router markers are not judged")
        else:
            unrouted = int(facts["nets_unrouted"])
            lines.append("%s nets routed, %d unrouted" % (facts["nets_routed"], unrouted))
            if unrouted:
                misses.append("%d unrouted nets, e.g. %s" % (unrouted, " ".join(details.get("unrouted", [])[:3])))
            if not args.drc:
                raise ValueError("no router report given")
            markers = router_markers(args.drc)
            lines.append("router markers %d" % markers)
            row = listed(rows, args.level, args.revision, "markers")
            if row is None:
                if markers:
                    misses.append("%d router markers, not listed in %s" % (markers, args.pending))
            elif markers > row[1]:
                misses.append("%d router markers, more than the %d under %s" % (markers, row[1], row[0]))
            elif not markers:
                misses.append("no router markers, so the row %s can be removed" % row[0])
            else:
                lines.append("router markers listed under %s (count %d)" % row)

        for kind in ("setup", "hold"):
            value = float(facts["%s_ws_ps" % kind])
            if not math.isfinite(value):
                raise ValueError("%s worst slack is %s" % (kind, facts["%s_ws_ps" % kind]))
            lines.append("%s worst slack %.1f ps over the slow and fast corners" % (kind, value))
            row = listed(rows, args.level, args.revision, kind)
            if row is None:
                if value < 0:
                    misses.append("%s slack %.1f ps, not listed in %s" % (kind, value, args.pending))
            elif value < row[1]:
                misses.append("%s slack %.1f ps, worse than the %.1f ps under %s" % (kind, value, row[1], row[0]))
            elif value >= 0:
                misses.append("%s slack %.1f ps is not negative, so the row %s can be removed" % (kind, value, row[0]))
            else:
                lines.append("%s slack listed under %s (worst %.1f ps)" % ((kind,) + row))
    except (OSError, ValueError) as error:
        print("check_flow: %s: cannot judge: %s" % (args.level, error))
        return 2

    for line in lines:
        print("check_flow: %s: %s" % (args.level, line))
    for miss in misses:
        print("check_flow: %s: MISS %s" % (args.level, miss))
    print("check_flow: %s %s" % (args.level, "FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
