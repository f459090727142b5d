#!/usr/bin/env python3
"""Every configuration's benches at a range of seeds, side by side.

scripts/seed_sweep.py --out DIR --first 1 --last 20 --jobs 8 [--config NAME ...]

Each bench is built once from its sources (the tree itself or T4's patched copy) by
its own run script, and its binary then runs every entry that sign-off runs, at every seed. A run
passes when its log ends in BENCH PASS with no failure or simulator error in it, as in the run
scripts. The table gives each configuration's verdict per seed; the exit status is 1 on any
failing run and 2 when a bench cannot be built.
"""

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Sources of each bench build
SOURCES = {
    "release": ROOT,
    "t4": ROOT / "build/t4/src",
}

# Configuration: (source of its top bench, source of its partition bench or None)
CONFIGURATIONS = {
    "sync_branch": ("release", "release"),
    "anabatic_sync": ("release", None),
    "sync_branch_t4": ("t4", "t4"),
    "anabatic_sync_t4": ("t4", None),
}


def entries(config):
    """Plusargs of every run that sign-off makes of this configuration: (bench, plusargs)."""
    settings = tomllib.loads((ROOT / f"signoff/{config}.toml").read_text())
    design = json.loads((ROOT / settings["design"]).read_text())
    runs = [("top", plusargs) for plusargs in design["bench"]["plusargs"]]
    for extra in settings.get("extra_bench", []):
        if extra["top"] == "sync_branch_tb":
            runs += [("partition", plusargs) for plusargs in extra["plusargs"]]
        elif "TB_SCAN_MODE" in extra.get("defines", []):
            runs += [("scan", plusargs) for plusargs in extra["plusargs"]]
        else:
            raise SystemExit(f"seed_sweep: {config}: extra bench {extra['top']} is not known here")
    return runs


def build(family, source, folder):
    """Build one bench with its run script: the partition bench, or the top bench with its
    test-mode build beside it. Returns the folder or None."""
    # The partition bench's script takes the file list from the design description and the RTL
    # from TB_RTL; the top bench's builds the copy that holds it
    environment = dict(os.environ, TB_BUILD=str(folder), TB_BUILD_ONLY="1")
    if family == "partition":
        script = ROOT / "tb/branch/run.sh"
        environment["TB_RTL"] = str(SOURCES[source])
    else:
        script = SOURCES[source] / "tb/run.sh"
    folder.mkdir(parents=True, exist_ok=True)
    result = subprocess.run(["sh", str(script)], cwd=ROOT, env=environment,
                            capture_output=True, text=True)
    (folder / "build_stdout.log").write_text(result.stdout + result.stderr)
    return folder if result.returncode == 0 else None


BINARIES = {
    "top": "obj/Vanabatic_sync_tb",
    "scan": "obj-scan/Vanabatic_sync_tb",
    "partition": "obj/Vsync_branch_tb",
}


def verdict(log):
    lines = [line for line in log.read_text(errors="replace").splitlines()
             if line.strip() and not line.startswith(("FIGURE ", "- "))]
    text = "\n".join(lines)
    return bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text and "%Error" not in text


def run_one(binary, plusargs, seed, kind, log):
    args = [str(binary), *plusargs.split(), "+period_ns=7.8125"]
    # The top bench draws its channel from +seed; the partition bench draws from the simulator's
    args.append(f"+verilator+seed+{seed}" if kind == "partition" else f"+seed={seed}")
    started = time.monotonic()
    with open(log, "w") as handle:
        subprocess.run(args, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    return verdict(log), time.monotonic() - started


def first_failure(log):
    for line in log.read_text(errors="replace").splitlines():
        if "BENCH FAIL" in line or "%Error" in line:
            return line.strip()[:160]
    return "no BENCH PASS at the end"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--last", type=int, default=20)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--config", action="append", choices=sorted(CONFIGURATIONS))
    options = parser.parse_args()
    configs = options.config or list(CONFIGURATIONS)
    out = options.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Builds, one at a time, since each takes three threads
    wanted = {}
    for config in configs:
        top, partition = CONFIGURATIONS[config]
        for kind, plusargs in entries(config):
            source = partition if kind == "partition" else top
            wanted.setdefault((kind, source), set()).add(plusargs)
    binaries = {}
    for family, source in sorted({("partition" if kind == "partition" else "top", source) for kind, source in wanted}):
        folder = build(family, source, out / f"build_{family}_{source}")
        print(f"build {family} bench from {source}: {'done' if folder else 'FAILED'}", flush=True)
        if folder is None:
            print((out / f"build_{family}_{source}" / "build_stdout.log").read_text()[-2000:])
            return 2
        for kind in (["partition"] if family == "partition" else ["top", "scan"]):
            binaries[(kind, source)] = folder / BINARIES[kind]
        missing = [str(binary) for binary in binaries.values() if not binary.exists()]
        if family == "top" and missing:
            print(f"seed_sweep: not built: {' '.join(missing)}")
            return 2

    # Runs
    seeds = range(options.first, options.last + 1)
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for (kind, source), plusargs_set in sorted(wanted.items()):
            for plusargs in sorted(plusargs_set):
                for seed in seeds:
                    name = plusargs.lstrip("+").replace("=", "_").replace("/", "_").replace(" ", "_")
                    log = out / f"{kind}_{source}_{name}_seed{seed}.log"
                    future = pool.submit(run_one, binaries[(kind, source)], plusargs, seed, kind, log)
                    jobs[(kind, source, plusargs, seed)] = (future, log)
        results = {key: future.result() + (log,) for key, (future, log) in jobs.items()}

    # Table and failures
    failed = 0
    lines = []
    lines.append("configuration        " + " ".join(f"{seed:>3}" for seed in seeds))
    for config in configs:
        top, partition = CONFIGURATIONS[config]
        row = []
        for seed in seeds:
            bad = 0
            for kind, plusargs in entries(config):
                source = partition if kind == "partition" else top
                passed, _, _ = results[(kind, source, plusargs, seed)]
                bad += not passed
            row.append(f"{'ok' if not bad else f'F{bad}':>3}")
        lines.append(f"{config:<20} " + " ".join(row))
    for (kind, source, plusargs, seed), (passed, seconds, log) in sorted(results.items()):
        if not passed:
            failed += 1
            lines.append(f"FAIL {kind} bench from {source}, {plusargs}, seed {seed}: {first_failure(log)}")
    slowest = max(seconds for _, seconds, _ in results.values())
    lines.append(f"{len(results)} runs, {failed} failed, longest run {slowest:.1f} s")
    report = "\n".join(lines)
    (out / "summary.txt").write_text(report + "\n")
    print(report)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
