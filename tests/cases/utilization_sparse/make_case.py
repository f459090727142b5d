#!/usr/bin/env python3
"""Writes a final partition DEF from which every other standard cell is taken out.

The top's core is then filled to far less than its target, and the utilization check must fail
on it. The Makefile's check-utilization-case target makes the case and runs the check:

    python3 tests/cases/utilization_sparse/make_case.py FINAL.def SPARSE.def
"""

import re
import sys


def main(source, target):
    text = open(source).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    statements = text[start:end].split(";")
    kept = []
    dropped = 0
    for k, statement in enumerate(statements):
        is_cell = re.search(r"^\s*- \S+ sg13g2_", statement, re.M) is not None
        if is_cell and k % 2:
            dropped += 1
            continue
        kept.append(statement)
    body = ";".join(kept)
    body = re.sub(r"COMPONENTS (\d+)", lambda m: f"COMPONENTS {int(m.group(1)) - dropped}", body, count=1)
    open(target, "w").write(text[:start] + body + text[end:])
    print(f"{target}: {dropped} standard cells taken out")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
