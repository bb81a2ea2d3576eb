#!/usr/bin/env python3
"""Line and branch coverage of the RTL from a merged lcov file, against a target."""

import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info")
    parser.add_argument("prefix", help="count files whose path contains this")
    parser.add_argument("--lines", type=float, required=True)
    parser.add_argument("--branches", type=float, required=True)
    parser.add_argument("--uncovered", required=True)
    args = parser.parse_args()

    lines = collections.defaultdict(dict)
    branches = collections.defaultdict(dict)
    current = None
    with open(args.info) as info:
        for raw in info:
            line = raw.strip()
            if line.startswith("SF:"):
                path = line[3:]
                current = path[path.index(args.prefix):] if args.prefix in path else None
            elif current is None:
                continue
            elif line.startswith("DA:"):
                number, count = line[3:].split(",")[:2]
                lines[current][int(number)] = lines[current].get(int(number), 0) + int(count)
            elif line.startswith("BRDA:"):
                number, block, branch, count = line[5:].split(",")
                key = (int(number), block, branch)
                hits = 0 if count == "-" else int(count)
                branches[current][key] = branches[current].get(key, 0) + hits

    if not lines:
        print(f"coverage: no file under {args.prefix} in {args.info}")
        return 1

    total = [0, 0, 0, 0]
    missed = []
    print(f"{'file':34s} {'lines':>13s} {'branches':>13s}")
    for path in sorted(lines):
        line_hits = sum(1 for count in lines[path].values() if count > 0)
        branch_hits = sum(1 for count in branches[path].values() if count > 0)
        total[0] += line_hits
        total[1] += len(lines[path])
        total[2] += branch_hits
        total[3] += len(branches[path])
        print(f"{path:34s} {line_hits:5d}/{len(lines[path]):<5d}   {branch_hits:5d}/{len(branches[path]):<5d}")
        missed += [f"{path}:{number} line" for number, count in sorted(lines[path].items()) if count == 0]
        missed += [f"{path}:{key[0]} branch {key[1]}.{key[2]}"
                   for key, count in sorted(branches[path].items()) if count == 0]

    line_percent = 100.0 * total[0] / total[1]
    branch_percent = 100.0 * total[2] / total[3] if total[3] else 0.0
    print(f"lines {total[0]}/{total[1]} ({line_percent:.1f}%), branches {total[2]}/{total[3]} ({branch_percent:.1f}%)")
    with open(args.uncovered, "w") as out:
        out.write("\n".join(missed) + "\n")
    if total[3] == 0:
        print("coverage: the file holds no branch points")
        return 1
    if line_percent < args.lines or branch_percent < args.branches:
        print(f"coverage: below the target of {args.lines:.0f}% lines and {args.branches:.0f}% branches")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
