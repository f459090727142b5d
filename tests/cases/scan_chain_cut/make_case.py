#!/usr/bin/env python3
"""Writes a copy of a netlist with one scan chain cut at the scan input of its middle flip-flop.

The scan flush must fail on the result, on that chain alone. The Makefile's scan-flush-case target
makes the case from the partition's netlist and the flow's chain report:

    python3 tests/cases/scan_chain_cut/make_case.py NETLIST.v CHAINS.txt CHAIN BAD.v
"""

import re
import sys


def main(source, report, chain, target):
    for line in open(report):
        words = line.split()
        if words[:2] == ["chain", chain]:
            flops = [name.replace("\\", "") for name in words[4:]]
            break
    else:
        raise SystemExit(f"chain {chain} is not in {report}")
    victim = flops[len(flops) // 2]

    text = open(source).read()
    found = re.search(rf"(?m)^\s*\S+\s+\\?{re.escape(victim)}\s+\(", text)
    if not found:
        raise SystemExit(f"{victim} is not in {source}")
    start = found.start()
    end = text.index(";", start)
    cut, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[start:end])
    if count != 1:
        raise SystemExit(f"{victim} has no scan input in {source}")
    open(target, "w").write(text[:start] + cut + text[end:])
    print(f"{target}: chain {chain} cut at flip-flop {len(flops) // 2 + 1} of {len(flops)} ({victim})")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:5]))
