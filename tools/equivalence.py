#!/usr/bin/env python3
"""Proves a layout netlist equal to the RTL with eqcheck, against a reference that gatesyn writes."""

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="+", help="RTL, packages first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--folder", required=True, help="work folder; the netlist and the stages lie in its in/")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--wall", type=int, default=1800, help="budget in seconds")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder
    folder = Path(args.folder).resolve()
    inputs = folder / "in"
    libraries = [str(Path(lib).resolve()) for lib in args.liberty]
    sources = [str(Path(source).resolve()) for source in args.sources]
    for needed in (inputs / "netlist.v", inputs / "stages" / "hints.lec"):
        if not needed.exists():
            raise SystemExit(f"missing {needed}")

    # Reference
    reference = ["gatesyn", "ref", "--top", args.top, "-o", str(inputs / "reference.v"),
                 "--findings", str(inputs / "findings.txt")]
    for lib in libraries:
        reference += ["--lib", lib]
    for box in args.blackbox:
        reference += ["--blackbox", box]
    for port in args.remove_port:
        reference += ["--remove-port", port]
    with open(folder / "reference.log", "w") as log:
        if subprocess.run(reference + sources, stdout=log, stderr=subprocess.STDOUT).returncode:
            print((folder / "reference.log").read_text()[-2000:])
            return 1

    # Job
    holds = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.hold))
    job = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "control_rule: off",
        f"constants: {{{holds}}}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")

    # Proof; only exit 0 is a pass, since a real difference can also end without an answer
    started = time.monotonic()
    with open(folder / "eqcheck.out", "w") as log:
        code = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, stdout=log,
                              stderr=subprocess.STDOUT, env={**os.environ, "TMPDIR": "/tmp"}).returncode
    seconds = time.monotonic() - started
    verdict = [line for line in (folder / "eqcheck.out").read_text().splitlines() if "Verdict:" in line]
    print(verdict[-1].split("] ")[-1] if verdict else "no verdict")
    print(f"{'PASS' if code == 0 else 'FAIL'}  equivalence of {args.top}: exit {code} after {seconds:.0f} s")
    return 0 if code == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
