#!/usr/bin/env python3
"""Judge one level's flow run from the facts of its database and its router report."""

import argparse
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


def pending_keys(path):
    keys = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if stripped and not stripped.startswith("#"):
                keys.append(stripped.split()[0])
    return keys


def listed(keys, level, revision):
    """The project's own row that lists this level's flow misses: flow-LEVEL or flow-LEVEL-REVISION."""
    for key in keys:
        if key in ("flow-%s" % level, "flow-%s-%s" % (level, revision)):
            return key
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
        keys = pending_keys(args.pending)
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
            if markers:
                key = listed(keys, args.level, args.revision)
                if key:
                    lines.append("router markers listed under %s" % key)
                else:
                    misses.append("%d router markers, not listed in %s" % (markers, args.pending))

        for kind in ("setup", "hold"):
            value = float(facts["%s_ws_ps" % kind])
            lines.append("%s worst slack %.1f ps over the slow and fast corners" % (kind, value))
            if value < 0:
                key = listed(keys, args.level, args.revision)
                if key:
                    lines.append("%s slack listed under %s" % (kind, key))
                else:
                    misses.append("%s slack %.1f ps, not listed in %s" % (kind, value, args.pending))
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
