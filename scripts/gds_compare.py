#!/usr/bin/env python3
"""Compare two GDS files record by record, leaving out the dates of the library and its cells"""
import sys

DATED = (0x01, 0x05)  # BGNLIB, BGNSTR


def records(path):
    data = open(path, "rb").read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"{path}: record cut short at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            sys.exit(f"{path}: record of {length} bytes at byte {offset}")
        kind = data[offset + 2]
        body = data[offset + 4:offset + length]
        yield offset, kind, b"" if kind in DATED else body
        offset += length
        if kind == 0x04:  # ENDLIB
            return


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_compare.py FIRST.gds SECOND.gds")
    first, second = sys.argv[1:]
    count = 0
    for (offset, kind, body), (_, other_kind, other_body) in zip(records(first), records(second)):
        if kind != other_kind or body != other_body:
            print(f"DIFFER  record {count} at byte {offset} of {first}")
            sys.exit(1)
        count += 1
    if sum(1 for _ in records(first)) != sum(1 for _ in records(second)):
        print(f"DIFFER  {first} and {second} hold different numbers of records")
        sys.exit(1)
    print(f"SAME  {count} records, dates aside")


main()
