#!/usr/bin/env python3
"""Run one stage of the physical flow unless its inputs are unchanged since its last good run."""

import argparse
import hashlib
import os
import re
import resource
import subprocess
import sys
import time


def key_command(command, untracked):
    """The command as the key sees it, without the words that cannot change the outputs."""
    words = " ".join(command)
    for phrase in untracked:
        words = re.sub(r"(?<!\S)" + re.escape(phrase) + r"(?!\S)", "", words)
    return words


def digest(paths, command):
    total = hashlib.sha256()
    total.update(command.encode())
    for path in paths:
        total.update(path.encode())
        if not os.path.exists(path):
            total.update(b"missing")
            continue
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="level folder that holds the stamps and the stage table")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--untracked", action="append", default=[], metavar="WORDS",
                        help="words of the command left out of the key, such as a thread count")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    os.makedirs(args.dir, exist_ok=True)
    stamp = os.path.join(args.dir, f"{args.stage}.stamp")
    key = digest(sorted(args.inputs), key_command(command, args.untracked))

    done = os.path.exists(stamp) and open(stamp).read().strip() == key
    if done and all(os.path.exists(path) for path in args.outputs):
        print(f"stage {args.stage}: inputs unchanged, kept")
        return 0
    if os.path.exists(stamp):
        os.remove(stamp)

    start = time.time()
    result = subprocess.run(command)
    wall = time.time() - start
    peak_mb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024

    missing = [path for path in args.outputs if not os.path.exists(path)]
    status = "ok" if result.returncode == 0 and not missing else "failed"
    with open(os.path.join(args.dir, "stages.tsv"), "a") as table:
        table.write(f"{time.strftime('%Y-%m-%d %H:%M:%S')}\t{args.stage}\t{wall:.0f}\t{peak_mb:.0f}\t{status}\n")
    print(f"stage {args.stage}: {status} in {wall:.0f} s, peak {peak_mb:.0f} MB")

    if result.returncode != 0:
        return result.returncode
    if missing:
        print(f"stage {args.stage}: missing {' '.join(missing)}", file=sys.stderr)
        return 1
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
