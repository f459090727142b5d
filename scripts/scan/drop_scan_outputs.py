#!/usr/bin/env python3
"""Copy of a flat netlist whose scan_out port is an inner wire, for a comparison with an RTL that
ties the port low: drop_scan_outputs.py NETLIST.v COPY.v"""

import re
import sys


def main(source, target):
    text = open(source).read()
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    header, removed = re.subn(r",\s*scan_out\b|\bscan_out\s*,", "", header, count=1)
    body, declared = re.subn(r"(?m)^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", body, count=1)
    if removed != 1 or declared != 1:
        raise SystemExit(f"{source}: no scan_out port")
    open(target, "w").write(header + body)
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
