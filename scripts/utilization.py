#!/usr/bin/env python3
"""Overall utilization of the final layout: every level's cells and SRAMs over the top's core.

The target is set for die cost, so the final layout fails only below it; the clock trees and
repairs add area above it.
"""

import argparse
import fnmatch
import sys

from check_floorplan import (PARTITIONS, UTILIZATION_TARGET, core_of, read_def,
                             read_lefs, read_settings)

# Fill cells hold no logic and are left out, as by the placer's own figure
FILL_PATTERNS = ["sg13g2_fill_*", "sg13g2_decap_*"]


def level_area(design, masters, blocks):
    """Standard-cell and SRAM area of one level, and the instances of hardened blocks."""
    cells = srams = 0.0
    instances = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise SystemExit(f"no LEF for {component['master']}")
        area = master["size"][0] * master["size"][1]
        if component["master"] in blocks:
            instances.append(name)
        elif master["class"] == "BLOCK":
            srams += area
        elif master["class"] == "CORE" and not any(fnmatch.fnmatch(component["master"], p) for p in FILL_PATTERNS):
            cells += area
    return cells, srams, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", default=[], help="LEF of cells and macros, repeated")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--settings", action="append", default=[],
                        help="a product's settings file that overrides the top's, repeated")
    parser.add_argument("top_def")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    partition = read_def(args.partition_def)
    top = read_def(args.top_def)
    settings = read_settings("anabatic_sync", args.settings)
    dbu = top["dbu"]
    core = core_of(settings, dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu

    partition_cells, partition_srams, _ = level_area(partition, masters, set())
    top_cells, top_srams, instances = level_area(top, masters, {"sync_branch"})
    total = top_cells + top_srams + len(instances) * (partition_cells + partition_srams)
    overall = 100.0 * total / core_area

    print(f"{'level':<16} {'copies':>6} {'cells_um2':>12} {'srams_um2':>12}")
    print(f"{'sync_branch':<16} {len(instances):>6} {partition_cells:>12.0f} {partition_srams:>12.0f}")
    print(f"{'anabatic_sync':<16} {1:>6} {top_cells:>12.0f} {top_srams:>12.0f}")
    print(f"core {core_area:.0f} um2, cells and SRAMs {total:.0f} um2")

    failed = False
    if len(instances) != PARTITIONS:
        print(f"FAIL  {len(instances)} partitions in the top, {PARTITIONS} planned")
        failed = True
    ok = overall >= UTILIZATION_TARGET
    print(f"{'pass' if ok else 'FAIL'}  overall utilization {overall:.1f}%, at least {UTILIZATION_TARGET:.0f}%")
    return 1 if failed or not ok else 0


if __name__ == "__main__":
    sys.exit(main())
