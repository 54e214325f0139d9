#!/usr/bin/env python3
"""Compares two GDS files with the modification and access dates of the
library and of every cell masked. Prints how many date records differ, and
exits 0 when nothing else does."""

import sys

DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def records(path):
    data = open(path, "rb").read()
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            break
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        yield kind, data[offset + 4:offset + length]
        offset += length


def main():
    first, second = (list(records(path)) for path in sys.argv[1:3])
    if len(first) != len(second):
        print(f"{len(first)} and {len(second)} records")
        sys.exit(1)
    dates = 0
    for (kind, body), (other_kind, other_body) in zip(first, second):
        if kind != other_kind:
            print("records differ in kind")
            sys.exit(1)
        if body == other_body:
            continue
        if kind in DATED:
            dates += 1
            continue
        print(f"a {kind:#06x} record differs")
        sys.exit(1)
    print(f"{dates} date records differ ({', '.join(sorted(DATED.values()))}), nothing else")


if __name__ == "__main__":
    main()
