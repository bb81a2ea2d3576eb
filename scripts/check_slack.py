#!/usr/bin/env python3
"""Judge the slack of timing runs: setup and hold must not be negative in any mode at any corner."""

import sys

NEEDED = ("mode", "corner", "setup_ws_ps", "setup_tns_ps", "hold_ws_ps", "hold_tns_ps")


def main(paths):
    if not paths:
        print("check_slack: no timing run given")
        return 2
    misses = []
    seen = set()
    for path in paths:
        facts = {}
        try:
            with open(path) as source:
                for line in source:
                    words = line.split()
                    if len(words) == 3 and words[0] == "FACT":
                        facts[words[1]] = words[2]
        except OSError as error:
            print("check_slack: %s" % error)
            return 2
        absent = [name for name in NEEDED if name not in facts]
        if absent:
            print("check_slack: %s lacks %s" % (path, " ".join(absent)))
            return 2
        run = "%s/%s" % (facts["mode"], facts["corner"])
        seen.add(run)
        setup, hold = float(facts["setup_ws_ps"]), float(facts["hold_ws_ps"])
        print("check_slack: %s setup %.1f ps (TNS %s), hold %.1f ps (TNS %s)%s"
              % (run, setup, facts["setup_tns_ps"], hold, facts["hold_tns_ps"],
                 "" if facts.get("clock_tree") == "1" else ", ideal clocks"))
        if setup < 0:
            misses.append("setup %.1f ps in %s" % (setup, run))
        if hold < 0:
            misses.append("hold %.1f ps in %s" % (hold, run))
    for run in ("func/slow", "func/fast", "shift/slow", "shift/fast"):
        if run not in seen:
            misses.append("no run in %s" % run)
    for miss in misses:
        print("check_slack: MISS " + miss)
    print("check_slack: %s" % ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
