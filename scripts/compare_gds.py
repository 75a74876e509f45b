#!/usr/bin/env python3
"""Compare two GDS files record by record, apart from the dates in library and cell headers."""

import argparse
import struct
import sys

# BGNLIB and BGNSTR hold the modification and access dates
DATED = {0x01, 0x05}


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        yield position, kind >> 8, data[position + 4:position + length]
        position += length
        if kind >> 8 == 0x04:
            return


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    count = 0
    dated = 0
    try:
        pairs = zip(records(args.first), records(args.second), strict=True)
        for (position, kind, body), (_, other_kind, other_body) in pairs:
            count += 1
            if kind != other_kind:
                print(f"compare_gds: FAIL, record {count} at byte {position}: type {kind:#04x} against {other_kind:#04x}")
                sys.exit(1)
            if body != other_body:
                if kind in DATED:
                    dated += 1
                    continue
                print(f"compare_gds: FAIL, record {count} (type {kind:#04x}) at byte {position} differs")
                sys.exit(1)
    except ValueError as error:
        print(f"compare_gds: FAIL, {error}")
        sys.exit(1)
    print(f"compare_gds: PASS, {count} records equal, {dated} of them only by their dates")


if __name__ == "__main__":
    main()
