#!/usr/bin/env python3
"""Scan shift simulation of one level's netlist: trace every chain, then flush it in Verilator."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
BUFFERS = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", "GCLK")}
SCAN_DATA = "SCD"
PATTERN_BITS = 128


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)//.*$", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_bits(stream, index, widths):
    """One connection expression from stream[index]; returns (bit names, msb first) and the next index."""
    token = stream[index]
    if token == "{":
        bits = []
        index += 1
        while stream[index] != "}":
            part, index = read_bits(stream, index, widths)
            bits += part
            if stream[index] == ",":
                index += 1
        return bits, index + 1
    if re.match(r"\d+'[bh]", token):
        size, value = token.split("'")
        number = int(value[1:], 2 if value[0] == "b" else 16)
        return [f"1'b{(number >> k) & 1}" for k in reversed(range(int(size)))], index + 1
    name = token
    index += 1
    if index < len(stream) and stream[index] == "[":
        high = int(stream[index + 1])
        if stream[index + 2] == ":":
            low = int(stream[index + 3])
            index += 5
        else:
            low = high
            index += 3
        step = -1 if high >= low else 1
        return [f"{name}[{k}]" for k in range(high, low + step, step)], index
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{k}]" for k in range(high, low + step, step)], index
    return [name], index


def read_netlist(path):
    """Ports with directions and widths, and instances with their pins bit by bit."""
    stream = list(tokens(Path(path).read_text()))
    ports = {}
    widths = {}
    instances = {}
    index = 0
    module = None
    while index < len(stream):
        token = stream[index]
        if token == "module":
            module = stream[index + 1]
            while stream[index] != ";":
                index += 1
            index += 1
        elif token in ("input", "output", "inout", "wire"):
            index += 1
            width = None
            if stream[index] == "[":
                width = (int(stream[index + 1]), int(stream[index + 3]))
                index += 5
            while stream[index] != ";":
                if stream[index] != ",":
                    if width:
                        widths[stream[index]] = width
                    if token != "wire":
                        ports[stream[index]] = (token, width)
                index += 1
            index += 1
        elif token == "assign":
            raise SystemExit(f"{path}: assign statements are not read by this script")
        elif token == "endmodule":
            index += 1
        else:
            cell, name = token, stream[index + 1]
            index += 3
            pins = {}
            while stream[index] != ")":
                if stream[index] == ",":
                    index += 1
                    continue
                pin = stream[index + 1]
                index += 3
                if stream[index] == ")":
                    bits = []
                else:
                    bits, index = read_bits(stream, index, widths)
                pins[pin] = bits
                index += 1
            index += 2
            instances[name] = (cell, pins)
    return module, ports, widths, instances


def port_bits(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if width is None:
            bits[name] = direction
        else:
            high, low = width
            for k in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{k}]"] = direction
    return bits


def liberty_directions(paths):
    """Pin directions of every cell in the Liberty files."""
    directions = {}
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                directions.setdefault(cell, {})
                continue
            found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if found and cell:
                pin = found.group(2)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and cell and pin:
                directions[cell][pin] = found.group(1)
                pin = None
    return directions


# Chain tracing

class Design:
    def __init__(self, netlist, directions, boxes):
        self.module, self.ports, _, self.instances = read_netlist(netlist)
        self.port_dirs = port_bits(self.ports)
        self.boxes = boxes
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, direction in self.port_dirs.items():
            if direction == "input":
                self.driver[name] = ("port", name, None)
            else:
                self.sinks[name].append(("port", name, None))
        for name, (cell, pins) in self.instances.items():
            cell_dirs = boxes[cell][1] if cell in boxes else directions.get(cell)
            if cell_dirs is None:
                raise SystemExit(f"no pin directions for cell {cell} ({name})")
            for pin, bits in pins.items():
                direction = self.pin_direction(cell_dirs, pin)
                for k, net in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - k}]"
                    if direction == "output":
                        self.driver[net] = ("cell", name, pin_bit)
                    else:
                        self.sinks[net].append(("cell", name, pin_bit))

    @staticmethod
    def pin_direction(cell_dirs, pin):
        if pin in cell_dirs:
            return cell_dirs[pin]
        for name, direction in cell_dirs.items():
            if name.split("[")[0] == pin:
                return direction
        return "input"

    def net_of(self, name, pin):
        bits = self.instances[name][1].get(pin.split("[")[0], [])
        if "[" in pin:
            k = int(pin.split("[")[1].rstrip("]"))
            return bits[len(bits) - 1 - k] if k < len(bits) else None
        return bits[0] if bits else None

    def is_scan_flop(self, name):
        return SCAN_DATA in self.instances[name][1]

    def successors(self, net, inverted=False):
        """Chain elements reached from net through buffers and inverters."""
        found = []
        for kind, name, pin in self.sinks.get(net, []):
            if kind == "port":
                if name.startswith("scan_out"):
                    found.append((("port", name), inverted))
                continue
            cell = self.instances[name][0]
            if pin == SCAN_DATA:
                found.append((("flop", name), inverted))
            elif cell in self.boxes and pin.startswith("scan_in"):
                found.append((("box", name, pin), inverted))
            elif BUFFERS.match(cell) and pin == "A":
                found += self.successors(self.net_of(name, "X"), inverted)
            elif INVERTERS.match(cell) and pin == "A":
                found += self.successors(self.net_of(name, "Y"), not inverted)
        return found

    def clock_root(self, net):
        """Follow a clock net back through buffers, inverters and clock gates to its source."""
        seen = 0
        while seen < 64:
            seen += 1
            kind, name, pin = self.driver.get(net, ("none", net, None))
            if kind != "cell":
                return name if kind == "port" else f"undriven {net}"
            cell = self.instances[name][0]
            if BUFFERS.match(cell) or INVERTERS.match(cell):
                net = self.net_of(name, "A")
            elif cell in CLOCK_GATES and pin == CLOCK_GATES[cell][1]:
                net = self.net_of(name, CLOCK_GATES[cell][0])
            else:
                return f"{name}/{pin}"
        return f"loop at {net}"


def trace_chains(design, box_lengths, max_length):
    chains = {}
    problems = []
    inputs = sorted((bit for bit, d in design.port_dirs.items() if d == "input" and bit.startswith("scan_in[")),
                    key=lambda bit: int(bit[8:-1]))
    for scan_in in inputs:
        index = int(scan_in[8:-1])
        flops = []
        boxes = []
        length = 0
        inverted = False
        net = scan_in
        end = None
        while True:
            following = design.successors(net, inverted)
            if len(following) != 1:
                where = flops[-1] if flops else scan_in
                what = "nothing" if not following else ", ".join(str(item[0][1]) for item in following)
                problems.append(f"chain {index}: after {where} the chain reaches {what}")
                break
            (element, inverted) = following[0]
            if element[0] == "port":
                end = element[1]
                break
            if element[0] == "flop":
                name = element[1]
                if name in flops:
                    problems.append(f"chain {index}: {name} is reached twice")
                    break
                flops.append(name)
                length += 1
                net = design.net_of(name, "Q")
            else:
                _, name, pin = element
                box_pin = pin.replace("scan_in", "scan_out")
                boxes.append(f"{name}/{pin}")
                length += box_lengths[design.instances[name][0]]
                net = design.net_of(name, box_pin)
        roots = sorted({design.clock_root(design.net_of(name, "CLK")) for name in flops})
        chains[index] = {"length": length, "flops": flops, "boxes": boxes, "end": end,
                         "inverted": inverted, "roots": roots}
        if end is None:
            continue
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index}: scan_in[{index}] reaches {end}")
        if inverted:
            problems.append(f"chain {index}: the chain inverts")
        if len(roots) > 1:
            problems.append(f"chain {index}: flip-flops on {len(roots)} clocks ({', '.join(roots)})")
        if len(flops) > max_length:
            problems.append(f"chain {index}: {len(flops)} flip-flops, over {max_length}")
    total = sum(1 for name in design.instances if design.is_scan_flop(name))
    chained = sum(len(chain["flops"]) for chain in chains.values())
    if chained != total:
        problems.append(f"{total - chained} of {total} scan flip-flops are on no chain")
    return chains, problems


def read_stitch_report(path):
    """Chain index to the ordered flip-flop names of the flow's stitch report."""
    chains = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 4 and words[0] == "chain":
            chains[int(words[1])] = [name.replace("\\", "") for name in words[4:]]
    return chains


# Simulation files

def write_stub(box_netlist, out):
    """The partition as its abstract: each chain one flip-flop on clk_core, other outputs low."""
    module, ports, _, _ = read_netlist(box_netlist)
    lines = [f"module {module} ("]
    lines.append(",\n".join(f"    {name}" for name in ports))
    lines.append(");")
    for name, (direction, width) in ports.items():
        size = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"    {direction} {size}{name};")
    high, low = ports["scan_in"][1]
    lines.append(f"    reg [{high}:{low}] chain_q;")
    lines.append("    always @(posedge clk_core) chain_q <= scan_in;")
    lines.append("    assign scan_out = chain_q;")
    for name, (direction, width) in ports.items():
        if direction == "output" and name != "scan_out":
            lines.append(f"    assign {name} = '0;")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")
    return module, port_bits(ports)


def write_harness(design, lengths, clocks, holds, out):
    width = len([bit for bit in design.port_dirs if bit.startswith("scan_in[")])
    lines = [f"localparam int CHAINS = {width};"]
    lines.append("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(lengths[k]) for k in range(width)) + "};")
    lines.append("")
    lines.append("module scan_harness (input logic clk, input logic [CHAINS-1:0] chain_in,")
    lines.append("                     output logic [CHAINS-1:0] chain_out);")
    connections = []
    for name, (direction, port_width) in design.ports.items():
        if name == "scan_in":
            value = "chain_in"
        elif name == "scan_out":
            value = "chain_out"
        elif direction == "output":
            value = ""
        elif name in clocks:
            value = "clk"
        elif name in holds:
            value = holds[name]
        else:
            value = "'0"
        connections.append(f"        .{name}({value})")
    lines.append(f"    {design.module} dut (")
    lines.append(",\n".join(connections))
    lines.append("    );")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")


def cell_models(liberty, out):
    """Functional models of the standard cells from their Liberty, which leaves out the clock gate."""
    if out.exists() and out.stat().st_mtime > Path(liberty).stat().st_mtime:
        return
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {out}"],
                   check=True, env={**os.environ, "TMPDIR": "/tmp"})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--liberty", action="append", default=[], help="standard cells first, then macros")
    parser.add_argument("--model", action="append", default=[], help="Verilog models of macros")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--stitch-report", help="the flow's chain report, whose lengths and order must agree")
    parser.add_argument("--box", help="the partition's netlist, simulated as a one-flip-flop-a-chain stub")
    parser.add_argument("--max-length", type=int, default=800)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    holds = dict(item.split("=", 1) for item in args.hold)

    # Trace
    directions = liberty_directions(args.liberty)
    boxes = {}
    sources = []
    box_lengths = {}
    if args.box:
        stub = out / "partition_stub.v"
        module, box_dirs = write_stub(args.box, stub)
        boxes[module] = (stub, box_dirs)
        box_lengths[module] = 1
        sources.append(stub)
    design = Design(args.netlist, directions, boxes)
    chains, problems = trace_chains(design, box_lengths, args.max_length)

    expected = {}
    if args.stitch_report:
        stitched = read_stitch_report(args.stitch_report)
        for index, names in stitched.items():
            expected[index] = len(names)
            traced = chains.get(index, {}).get("flops", [])
            if traced != names:
                problems.append(f"chain {index}: the netlist's chain differs from the stitch report "
                                f"({len(traced)} against {len(names)} flip-flops)")
    for index, chain in chains.items():
        expected.setdefault(index, chain["length"])

    with open(out / "chains.txt", "w") as report:
        for index in sorted(chains):
            chain = chains[index]
            through = f" through {', '.join(chain['boxes'])}" if chain["boxes"] else ""
            clock = ", ".join(chain["roots"]) or "-"
            line = f"chain {index:2d}  length {chain['length']:4d}  clock {clock}{through}"
            report.write(line + "\n")
            print(line)
    for problem in problems:
        print(f"FAIL  {problem}")

    # Build
    models = out / "cells.v"
    cell_models(args.liberty[0], models)
    write_harness(design, expected, args.clock, holds, out / "harness.svh")
    build = out / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "-O1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "scan_flush_tb", "-Mdir", str(build), "-I" + str(out),
               str(HERE / "scan_flush_tb.sv"), str(HERE / "clock_gate_model.v"), str(models),
               *[str(source) for source in sources], *args.model, args.netlist]
    with open(out / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            print(Path(out / "build.log").read_text()[-3000:])
            print("FAIL  the bench did not build")
            return 1

    # Shift
    run = subprocess.run([str(build / "Vscan_flush_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}",
                          f"+pattern_bits={PATTERN_BITS}"], capture_output=True, text=True)
    (out / "run.log").write_text(run.stdout + run.stderr)
    print(run.stdout, end="")
    passed = run.returncode == 0 and "SCAN FLUSH PASS" in run.stdout and not problems
    print(f"{'PASS' if passed else 'FAIL'}  scan flush of {design.module}: {len(chains)} chains, "
          f"{sum(len(chain['flops']) for chain in chains.values())} flip-flops")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
