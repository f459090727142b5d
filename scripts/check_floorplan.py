#!/usr/bin/env python3
"""Holds a placed level to its floorplan and scan targets.

Reads the placed DEF of the partition or the top, the LEF files of its cells and macros, the
layout settings in flow/ and the chain tables in constraints/, and exits 1 if any target is
missed: overall utilization, the die's aspect ratio, keep-outs, pin edges, the place and
orientation of each macro, routing layers, scan chains.
"""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Overall utilization: every level's standard cells and SRAMs over the top's core, at least the
# target and at most this much above it
UTILIZATION_TARGET = 66.0
UTILIZATION_HEADROOM = 2.0
# A partition alone, for information and a coarse bound
PARTITION_UTILIZATION = (60.0, 80.0)
# The top's die, long side over short side
ASPECT_TARGET = 1.2
ASPECT_TOLERANCE = 0.05
DELAY_LINE_SRAMS = 3
SITE_UM = 0.48

SIGNAL_TOP_LAYER = "Metal5"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUPPLY_LAYER = {"sync_branch": "TopMetal1", "anabatic_sync": "TopMetal2"}
CHAINS_PER_PARTITION = 8
PARTITIONS = 4

# Pin edges of each level; the first pattern that a port matches decides
PIN_EDGES = {
    "sync_branch": [
        ("fe_*", "W"),
        ("fft_*", "E"), ("pil_*", "E"), ("rpt_*", "E"),
        ("ctl_*", "N"), ("slot_phase*", "N"), ("conf_*", "N"),
        ("clk_*", "N"), ("rst_*", "N"),
        ("scan_*", "N"),
    ],
    "anabatic_sync": [
        ("fe*", "W"),
        ("fft*", "E"), ("pil*", "E"),
        ("est_*", "N"), ("cfg_*", "N"), ("clk_cfg", "N"), ("rst_cfg_n", "N"),
        ("clk_core", "E"), ("div_sync", "E"), ("rst_n", "E"),
        ("scan_*", "S"),
    ],
}

CLOCK_THROUGH = {"A": ["X", "Y"], "CLK": ["GCLK"], "A0": ["X"]}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.items.append(text)


def unescape(name):
    return name.replace("\\", "")


def read_settings(level, overrides=()):
    """The exported make variables of the level's layout settings, without expansion, and those of
    a product's own settings files over them."""
    settings = {}
    for path in [ROOT / "flow/common.mk", ROOT / "flow/place.mk",
                 ROOT / f"flow/{level}/config.mk", ROOT / f"flow/{level}/place.mk",
                 *(Path(name) for name in overrides)]:
        for line in path.read_text().splitlines():
            found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)", line)
            if found:
                settings[found.group(1)] = found.group(2).strip()
    return settings


def read_chain_table(level):
    name = "sync_branch" if level == "sync_branch" else "anabatic_sync"
    text = (ROOT / f"constraints/{name}.chains.sdc").read_text()
    body = re.search(r"set\s+\w+\s*\{(.*?)\}", text, re.S).group(1).split()
    return {int(body[k]): body[k + 1] for k in range(0, len(body), 2)}


def read_generated_clocks(level):
    """Generated clocks of the functional constraints: pin of definition to clock name."""
    text = (ROOT / f"constraints/{level}.func.sdc").read_text().replace("\\\n", " ")
    found = {}
    for name, pin in re.findall(r"create_generated_clock\s+-name\s+(\S+).*?\[get_pins\s+([^\]]+)\]", text):
        found[pin.strip()] = name
    return found


def read_lefs(paths):
    """Size, class and pin directions of each macro."""
    masters = {}
    for path in paths:
        current = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = masters.setdefault(words[1], {"size": (0.0, 0.0), "class": "", "pins": {}})
            elif current is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                current["class"] = words[1]
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                current["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and current is not None and words[1] in masters \
                    and masters[words[1]] is current:
                current = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set(),
              "wire_layers": set()}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = tuple(numbers[:4])
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    return design


def parse_statement(design, section, words):
    if section == "COMPONENTS":
        name, master = unescape(words[1]), words[2]
        entry = {"master": master, "status": None, "at": None, "orient": None}
        for k, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["at"] = (int(words[k + 2]), int(words[k + 3]))
                entry["orient"] = words[k + 5]
        design["components"][name] = entry
    elif section == "PINS":
        name = unescape(words[1])
        entry = {"net": unescape(words[words.index("NET") + 1]), "layers": [], "at": None, "special": "SPECIAL" in words}
        for k, word in enumerate(words):
            if word == "LAYER":
                entry["layers"].append(words[k + 1])
            if word in ("PLACED", "FIXED"):
                entry["at"] = (int(words[k + 2]), int(words[k + 3]))
        design["pins"][name] = entry
    elif section == "NETS":
        name = unescape(words[1])
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
        design["nets"][name] = [(unescape(a), unescape(b)) for a, b in pairs if not re.match(r"-?\d+$", a)]
        for k, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and k + 1 < len(words):
                design["wire_layers"].add(words[k + 1])
    elif section == "SPECIALNETS":
        for k, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "SHIELD") and k + 1 < len(words):
                design["special_layers"].add(words[k + 1])
    elif section == "BLOCKAGES":
        numbers = [int(n) for n in re.findall(r"-?\d+", " ".join(words[words.index("RECT"):]))] if "RECT" in words else []
        design["blockages"].append({"placement": "PLACEMENT" in words, "soft": "+ SOFT" in " ".join(words) or "SOFT" in words,
                                    "component": unescape(words[words.index("COMPONENT") + 1]) if "COMPONENT" in words else None,
                                    "rect": tuple(numbers[:4])})


def footprint(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area_of(design, masters, kinds):
    total = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise SystemExit(f"no LEF for {component['master']}")
        if master["class"] in kinds:
            total += master["size"][0] * master["size"][1]
    return total


def core_of(settings, dbu):
    numbers = [float(n) for n in settings["CORE_AREA"].split()]
    return tuple(round(n * dbu) for n in numbers)


def edge_of(point, die):
    x, y = point
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(level, design, failures):
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["special"] or pin["at"] is None:
            continue
        expected = next((edge for pattern, edge in PIN_EDGES[level] if fnmatch.fnmatchcase(name, pattern)), None)
        if expected is None:
            wrong.append(f"{name} has no edge in the plan")
        elif edge_of(pin["at"], design["die"]) != expected:
            wrong.append(f"{name} on {edge_of(pin['at'], design['die'])}, planned {expected}")
    unplaced = [name for name, pin in design["pins"].items() if not pin["special"] and pin["at"] is None]
    failures.check(not unplaced, f"every signal pin placed ({len(unplaced)} unplaced)")
    failures.check(not wrong, "pins on their planned edges" + (": " + "; ".join(wrong[:5]) if wrong else ""))


def check_layers(level, design, settings, failures):
    top = LAYER_ORDER.index(SIGNAL_TOP_LAYER)
    failures.check(settings.get("MAX_ROUTING_LAYER") == SIGNAL_TOP_LAYER,
                   f"signal routing ends at {SIGNAL_TOP_LAYER} (MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')})")
    high_pins = [name for name, pin in design["pins"].items()
                 if not pin["special"] and any(LAYER_ORDER.index(layer) > top for layer in pin["layers"])]
    failures.check(not high_pins, f"signal pins at or below {SIGNAL_TOP_LAYER}" + (f": {high_pins[:5]}" if high_pins else ""))
    high_wires = [layer for layer in design["wire_layers"] if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top]
    failures.check(not high_wires, f"signal wires at or below {SIGNAL_TOP_LAYER}" + (f": {high_wires}" if high_wires else ""))
    supply = SUPPLY_LAYER[level]
    above = [layer for layer in design["special_layers"] if LAYER_ORDER.index(layer) > LAYER_ORDER.index(supply)]
    failures.check(supply in design["special_layers"] and not above,
                   f"power grid reaches {supply} and goes no higher ({sorted(design['special_layers'])})")


def trace_clock(design, masters, net, sources, depth=0):
    """The clock that reaches a net, through buffers, inverters, clock gates and the divider muxes."""
    if depth > 64:
        return None
    for component, pin in design["nets"].get(net, []):
        if component == "PIN" and design["pins"].get(pin, {}).get("net") == net:
            direction = design["pins"][pin]
            return pin
        entry = design["components"].get(component)
        if entry is None:
            continue
        master = masters[entry["master"]]
        if master["pins"].get(pin) != "OUTPUT":
            continue
        if f"{component}/{pin}" in sources:
            return sources[f"{component}/{pin}"]
        for clock_input, outputs in CLOCK_THROUGH.items():
            if pin in outputs and clock_input in master["pins"]:
                upstream = next((n for n, pins in design["nets"].items()
                                 if (component, clock_input) in pins), None)
                if upstream is None:
                    return None
                return trace_clock(design, masters, upstream, sources, depth + 1)
        return None
    return None


def check_chains(level, design, masters, settings, failures):
    table = read_chain_table(level)
    first = int(settings.get("SCAN_FIRST_PORT", "0"))
    limit = int(settings["SCAN_MAX_LENGTH"])
    sync_first = settings.get("SCAN_SYNC_FIRST", "").split()
    sources = read_generated_clocks(level)

    pin_nets = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            pin_nets[(component, pin)] = net

    def reached(net):
        """Scan inputs and ports that a net reaches through the buffers and inverter pairs of
        repair, each with the number of inversions on the way."""
        flops, ports, todo, done = [], [], [(net, 0)], set()
        while todo:
            current, inversions = todo.pop()
            if current is None or current in done:
                continue
            done.add(current)
            for component, pin in design["nets"].get(current, []):
                if component == "PIN":
                    ports.append((pin, inversions))
                    continue
                master = design["components"][component]["master"]
                if pin == "SCD":
                    flops.append((component, inversions))
                elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
                    todo.append((pin_nets.get((component, "X")), inversions))
                elif pin == "A" and master.startswith("sg13g2_inv"):
                    todo.append((pin_nets.get((component, "Y")), inversions + 1))
        return flops, ports

    scan_flops = {name for name, entry in design["components"].items() if entry["master"].startswith("sg13g2_sdf")}
    plain_flops = [name for name, entry in design["components"].items()
                   if re.match(r"sg13g2_df", entry["master"])]
    skipped = settings.get("SCAN_SKIP", "").split()
    unscanned = [name for name in plain_flops if not any(fnmatch.fnmatchcase(name, p) for p in skipped)]
    failures.check(not unscanned, f"every flip-flop is a scan flip-flop ({len(unscanned)} plain)")

    seen = set()
    problems = []
    for chain, planned in sorted(table.items()):
        port = first + chain
        flops, ports = reached(design["pins"].get(f"scan_in[{port}]", {}).get("net"))
        order = []
        inverted = False
        while len(flops) == 1 and flops[0][0] not in order:
            order.append(flops[0][0])
            inverted |= flops[0][1] % 2 == 1
            flops, ports = reached(pin_nets.get((order[-1], "Q")))
        if len(flops) > 1:
            problems.append(f"chain {port} forks after {order[-1] if order else 'its input'}")
            continue
        ends = [inversions for name, inversions in ports if name == f"scan_out[{port}]"]
        if not order or not ends:
            problems.append(f"chain {port} does not run from scan_in[{port}] to scan_out[{port}]")
            continue
        if inverted or ends[0] % 2:
            problems.append(f"chain {port} inverts its data on the way")
        seen.update(order)
        clocks = {trace_clock(design, masters, pin_nets.get((flop, "CLK")), sources) for flop in order}
        if clocks != {planned}:
            problems.append(f"chain {port} is clocked by {sorted(map(str, clocks))}, planned {planned}")
        if len(order) > limit:
            problems.append(f"chain {port} holds {len(order)} flip-flops, over {limit}")
        if any(fnmatch.fnmatchcase(order[-1], pattern) for pattern in sync_first):
            problems.append(f"chain {port} ends on the synchronizer first stage {order[-1]}")
        print(f"      chain {port}: {len(order)} flip-flops on {planned}")

    failures.check(len(table) == CHAINS_PER_PARTITION, f"{len(table)} chains planned, {CHAINS_PER_PARTITION} wanted")
    failures.check(not problems, "scan chains whole, one domain each, within length" + (": " + "; ".join(problems[:5]) if problems else ""))
    failures.check(seen == scan_flops, f"every scan flip-flop on a chain ({len(scan_flops - seen)} left out)")


def check_partition(design, masters, settings, failures):
    dbu = design["dbu"]
    core = core_of(settings, dbu)
    margin = round(float(settings["SRAM_KEEPOUT_UM"]) * dbu)
    edge = round(float(settings["SRAM_EDGE_UM"]) * dbu)
    srams = [(name, entry) for name, entry in design["components"].items() if masters[entry["master"]]["class"] == "BLOCK"]
    delay_line = sorted(((name, entry) for name, entry in srams if entry["master"] == settings["DELAY_LINE_SRAM"]),
                        key=lambda item: item[1]["at"][0])
    pilot = [(name, entry) for name, entry in srams if entry["master"] == settings["PILOT_SRAM"]]
    failures.check(len(delay_line) == DELAY_LINE_SRAMS and len(pilot) == 1 and len(srams) == DELAY_LINE_SRAMS + 1,
                   f"{DELAY_LINE_SRAMS} delay-line SRAMs and one pilot SRAM ({len(delay_line)}, {len(pilot)})")
    failures.check(all(entry["status"] in ("FIXED", "FIRM") for _, entry in srams), "SRAMs fixed")

    # Delay-line row on the south edge, pins facing north
    names = [name for name, _ in delay_line]
    failures.check(names == sorted(names), f"delay-line SRAMs west to east in name order {names}")
    failures.check(all(entry["orient"] == "FS" for _, entry in delay_line),
                   "delay-line SRAMs mirrored (MX) with their pins facing north")
    failures.check(all(entry["at"][1] == core[1] for _, entry in delay_line), "delay-line SRAMs on the core's south edge")
    row_boxes = [footprint(entry, masters, dbu) for _, entry in delay_line]
    keepouts = {}
    if row_boxes:
        failures.check(row_boxes[0][0] == core[0] + edge, f"delay-line row {settings['SRAM_EDGE_UM']} um in from the west edge")
        keepouts["SRAM row"] = (core[0], core[1], max(box[2] for box in row_boxes) + margin,
                                max(box[3] for box in row_boxes) + margin)

    # Pilot SRAM in the north-east corner, pins facing south
    if pilot:
        entry = pilot[0][1]
        box = footprint(entry, masters, dbu)
        failures.check(entry["orient"] == "N", "pilot SRAM upright (R0) with its pins facing south")
        east_gap = core[2] - box[2]
        failures.check(box[3] == core[3] and edge <= east_gap < edge + round(SITE_UM * dbu),
                       f"pilot SRAM in the core's north-east corner, {east_gap / dbu:.2f} um in from the east edge")
        keepouts["corner SRAM"] = (box[0] - margin, box[1] - margin, core[2], core[3])
        if "SRAM row" in keepouts:
            failures.check(not overlaps(keepouts["SRAM row"], keepouts["corner SRAM"]),
                           "the corner SRAM's keep-out clear of the row's")

    # Keep-outs: no standard cell within the margin of an SRAM, nor in the channels between them
    for label, keepout in keepouts.items():
        inside = [name for name, entry in design["components"].items()
                  if masters[entry["master"]]["class"] == "CORE" and entry["at"] is not None
                  and overlaps(footprint(entry, masters, dbu), keepout)]
        failures.check(not inside, f"no cell in the {label}'s keep-out ({len(inside)} inside)")
        failures.check(any(b["placement"] and not b["soft"] and b["rect"] == keepout for b in design["blockages"]),
                       f"the {label}'s keep-out is a hard placement blockage")

    # Pins stay off the north and east edges beside the corner SRAM, where nothing could reach them
    if "corner SRAM" in keepouts:
        corner = keepouts["corner SRAM"]
        beside = [name for name, pin in sorted(design["pins"].items()) if not pin["special"] and pin["at"] is not None
                  and ((edge_of(pin["at"], design["die"]) == "N" and pin["at"][0] > corner[0])
                       or (edge_of(pin["at"], design["die"]) == "E" and pin["at"][1] > corner[1]))]
        failures.check(not beside, "no pin beside the corner SRAM's keep-out" + (f": {beside[:5]}" if beside else ""))

    cells = area_of(design, masters, {"CORE"})
    sram_area = area_of(design, masters, {"BLOCK"})
    local = 100.0 * (cells + sram_area) / ((core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu)
    low, high = PARTITION_UTILIZATION
    failures.check(low <= local <= high, f"partition utilization {local:.1f}% within {low:.0f} to {high:.0f}%")
    return cells + sram_area


def check_top(design, masters, settings, failures, partition_area):
    dbu = design["dbu"]
    core = core_of(settings, dbu)
    blocks = [(name, entry) for name, entry in design["components"].items() if masters[entry["master"]]["class"] == "BLOCK"]
    failures.check(len(blocks) == PARTITIONS, f"{len(blocks)} partitions placed")
    ordered = sorted(blocks, key=lambda item: -item[1]["at"][1])
    indexes = [int(re.search(r"(\d+)\D*$", name).group(1)) for name, _ in ordered]
    failures.check(indexes == list(range(PARTITIONS)), f"partitions north to south in order {indexes}")
    failures.check(all(entry["orient"] == "N" for _, entry in blocks), "partitions in R0")
    column = round(float(settings["INPUT_COLUMN_UM"]) * dbu)
    channel = round(float(settings["CHANNEL_UM"]) * dbu)
    failures.check(all(entry["at"][0] == core[0] + column for _, entry in blocks),
                   f"partitions beside the {settings['INPUT_COLUMN_UM']} um input column")
    boxes = [footprint(entry, masters, dbu) for _, entry in ordered]
    gaps = [boxes[k][1] - boxes[k + 1][3] for k in range(len(boxes) - 1)] + [core[3] - boxes[0][3]]
    failures.check(all(gap == channel for gap in gaps) and channel <= 60 * dbu,
                   f"a {settings['CHANNEL_UM']} um channel above every partition (60 um at most)")
    strip = core[2] - max(box[2] for box in boxes)
    planned_strip = float(settings["TOP_STRIP_UM"])
    failures.check(abs(strip / dbu - planned_strip) < 0.01, f"top strip {strip / dbu:.2f} um wide, planned {planned_strip} um")
    inside = [name for name, entry in design["components"].items()
              if masters[entry["master"]]["class"] == "CORE" and entry["at"] is not None
              and any(overlaps(footprint(entry, masters, dbu), box) for box in boxes)]
    failures.check(not inside, f"no top cell over a partition ({len(inside)} inside)")

    die = design["die"]
    sides = sorted([(die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu])
    ratio = sides[1] / sides[0]
    failures.check(abs(ratio - ASPECT_TARGET) <= ASPECT_TOLERANCE,
                   f"die {(die[2] - die[0]) / dbu:.2f} x {(die[3] - die[1]) / dbu:.2f} um, {ratio:.2f}:1, "
                   f"target {ASPECT_TARGET}:1 +- {ASPECT_TOLERANCE}")

    top_cells = area_of(design, masters, {"CORE"})
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    if partition_area is None:
        failures.check(False, "overall utilization needs the placed partition (--partition-def)")
        return
    overall = 100.0 * (top_cells + PARTITIONS * partition_area) / core_area
    failures.check(UTILIZATION_TARGET <= overall <= UTILIZATION_TARGET + UTILIZATION_HEADROOM,
                   f"overall utilization {overall:.1f}%, {UTILIZATION_TARGET:.0f} to "
                   f"{UTILIZATION_TARGET + UTILIZATION_HEADROOM:.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(PIN_EDGES))
    parser.add_argument("--lef", action="append", default=[], help="LEF of cells and macros, repeated")
    parser.add_argument("--partition-def", help="the placed partition, for the top's overall utilization")
    parser.add_argument("--settings", action="append", default=[],
                        help="a product's settings file that overrides the level's, repeated")
    parser.add_argument("def_file")
    args = parser.parse_args()

    settings = read_settings(args.level, args.settings)
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    failures = Failures()

    check_pins(args.level, design, failures)
    check_layers(args.level, design, settings, failures)
    check_chains(args.level, design, masters, settings, failures)
    if args.level == "sync_branch":
        check_partition(design, masters, settings, failures)
    else:
        partition_area = None
        if args.partition_def:
            partition = read_def(args.partition_def)
            partition_area = area_of(partition, masters, {"CORE", "BLOCK"})
        check_top(design, masters, settings, failures, partition_area)

    print(f"{args.level}: {'FAIL' if failures.items else 'PASS'}, {len(failures.items)} targets missed")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
