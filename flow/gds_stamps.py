#!/usr/bin/env python3
"""Set the time stamps of a GDS file's library and structures to one fixed time, in place."""

import argparse
import os
import struct
import sys
import time

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def fixed_stamp(epoch):
    moment = time.gmtime(epoch)
    fields = (moment.tm_year, moment.tm_mon, moment.tm_mday, moment.tm_hour, moment.tm_min, moment.tm_sec)
    # modification and access time alike
    return struct.pack(">12h", *(fields + fields))


def restamp(data, stamp):
    changed = 0
    position = 0
    end = len(data)
    while position + 4 <= end:
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > end:
            raise ValueError(f"bad record at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"time stamp record of {length} bytes at byte {position}")
            data[position + 4:position + 28] = stamp
            changed += 1
        position += length
        if kind == ENDLIB:
            return changed
    raise ValueError("no ENDLIB record")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    parser.add_argument("--epoch", type=int, default=0, help="seconds since 1970 UTC (default 0)")
    args = parser.parse_args()

    stamp = fixed_stamp(args.epoch)
    for path in args.gds:
        with open(path, "rb") as handle:
            data = bytearray(handle.read())
        try:
            changed = restamp(data, stamp)
        except ValueError as error:
            print(f"gds_stamps.py: {path}: {error}", file=sys.stderr)
            return 1
        # write beside it and rename, so that a failed run never leaves half a file
        temporary = path + ".stamps"
        with open(temporary, "wb") as handle:
            handle.write(data)
        os.replace(temporary, path)
        print(f"{path}: {changed} time stamps set")
    return 0


if __name__ == "__main__":
    sys.exit(main())
