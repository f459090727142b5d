#!/usr/bin/env python3
"""Cell counts of gate netlists by module, without buffers and tie cells."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_modules(paths):
    modules = {}
    for path in paths:
        current = None
        with open(path) as netlist:
            for line in netlist:
                found = MODULE.match(line)
                if found:
                    current = modules.setdefault(found.group(1), {})
                    continue
                found = INSTANCE.match(line)
                if current is not None and found and found.group(1) not in KEYWORDS:
                    kind = found.group(1)
                    current[kind] = current.get(kind, 0) + 1
    return modules


def classify(kind, modules):
    if kind in modules:
        return "block"
    if kind.startswith("RM_IHPSG13"):
        return "sram"
    if re.match(r"sg13g2_(buf|dlygate)", kind):
        return "buffer"
    if kind.startswith("sg13g2_tie"):
        return "tie"
    return "cell"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    modules = read_modules(args.netlists)

    rows = []
    for name, kinds in modules.items():
        totals = {"cell": 0, "buffer": 0, "tie": 0, "sram": 0, "block": 0}
        flops = 0
        for kind, count in kinds.items():
            totals[classify(kind, modules)] += count
            if re.match(r"sg13g2_s?df", kind):
                flops += count
        rows.append((name, totals, flops, kinds))

    print(f"{'module':<16} {'cells':>8} {'flops':>7} {'buffers':>8} {'ties':>6} {'srams':>6} {'blocks':>7}")
    for name, totals, flops, _ in rows:
        print(f"{name:<16} {totals['cell']:>8} {flops:>7} {totals['buffer']:>8} {totals['tie']:>6} "
              f"{totals['sram']:>6} {totals['block']:>7}")

    # Whole block: each module's own cells times its number of instances
    def whole(name):
        kinds = modules[name]
        count = sum(n for kind, n in kinds.items() if classify(kind, modules) == "cell")
        return count + sum(n * whole(kind) for kind, n in kinds.items() if kind in modules)

    used = {kind for kinds in modules.values() for kind in kinds}
    for name in modules:
        if name not in used and any(kind in modules for kind in modules[name]):
            print(f"{name + ' with blocks':<16} {whole(name):>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
