#!/usr/bin/env python3
"""Writes a copy of the estimate output whose request register has lost its reset.

The four-state run must fail on the result, because est_valid then stays unknown. The Makefile's
four-state-case target puts the copy in place of the RTL file:

    python3 tests/cases/four_state_unreset/make_case.py rtl/top/estimate_output.sv BAD.sv
"""

import sys

RESET_LINE = "            request <= 1'b0;\n"


def main(source, target):
    text = open(source).read()
    if text.count(RESET_LINE) != 1:
        raise SystemExit(f"{source}: the request register's reset is not found once")
    open(target, "w").write(text.replace(RESET_LINE, ""))
    print(f"{target}: the request register of the estimate output has no reset")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
