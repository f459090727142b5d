#!/usr/bin/env python3
"""Writes a placed partition DEF with one front-end pin moved from the west edge to the east.

The floorplan check must fail on the result. The Makefile's check-floorplan-case target makes the
case from the partition's placed DEF and runs the check on it:

    python3 tests/cases/floorplan_pin_moved/make_case.py PLACED.def BAD.def
"""

import re
import sys

PIN = "fe_i[0]"


def main(source, target):
    text = open(source).read()
    die = [int(n) for n in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index(f"- {PIN} ")
    end = text.index(";", start)
    statement = text[start:end]
    moved, count = re.subn(r"PLACED \( (-?\d+) (-?\d+) \) (\w+)", f"PLACED ( {die[2]} \\2 W", statement)
    if count != 1:
        raise SystemExit(f"{PIN} is not placed in {source}")
    open(target, "w").write(text[:start] + moved + text[end:])
    print(f"{target}: {PIN} moved to x = {die[2]}, the east edge")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
