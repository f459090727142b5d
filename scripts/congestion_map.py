#!/usr/bin/env python3
"""Congestion map of a level: route use a gcell against capacity, overflowed edges in white"""
import argparse
import re
import struct
import sys
import zlib

PITCH_UM = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
VERTICAL = ("Metal2", "Metal4")
HORIZONTAL = ("Metal3", "Metal5")


def fail(message):
    sys.exit(f"congestion_map: {message}")


def read_macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    components = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    blocks = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        blocks.append((x0, y0, x0 + width, y0 + height))
    return die, blocks


def read_guides(path, gcell):
    usage = {}
    net = None
    count = 0
    for line in open(path):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
            continue
        if len(fields) != 5 or net is None:
            continue
        layer = fields[4]
        if layer not in PITCH_UM:
            continue
        x0, y0, x1, y1 = (int(value) / 1000.0 for value in fields[:4])
        columns = range(int(round(x0 / gcell)), int(round(x1 / gcell)))
        rows = range(int(round(y0 / gcell)), int(round(y1 / gcell)))
        # A wire is a guide longer than one gcell along the layer's direction
        if layer in VERTICAL and len(rows) > 1 and len(columns) == 1:
            for row in rows:
                usage[(columns[0], row, "v")] = usage.get((columns[0], row, "v"), 0) + 1
        elif layer in HORIZONTAL and len(columns) > 1 and len(rows) == 1:
            for column in columns:
                usage[(column, rows[0], "h")] = usage.get((column, rows[0], "h"), 0) + 1
        count += 1
    if count == 0:
        fail(f"{path}: no guides read")
    return usage


def read_report(path):
    text = open(path).read()
    marks = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    entries = text.count("violation type:")
    if entries != len(marks):
        fail(f"{path}: {entries} violations but {len(marks)} boxes read")
    return [tuple(float(value) for value in mark) for mark in marks]


def colour(share):
    share = max(0.0, min(share, 1.0))
    stops = [(0.0, (20, 30, 110)), (0.4, (20, 150, 60)), (0.7, (230, 220, 40)), (1.0, (220, 30, 20))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--gcell", type=float, default=7.2)
    parser.add_argument("--adjust", default="Metal2=0.4,Metal3=0.25,Metal4=0.1,Metal5=0.1",
                        help="global routing layer adjustments, as the capacity is derated")
    parser.add_argument("--pixels", type=int, default=2, help="pixels a gcell")
    args = parser.parse_args()

    adjust = dict((name, float(value)) for name, value in (item.split("=") for item in args.adjust.split(",")))
    capacity = {}
    for direction, layers in (("v", VERTICAL), ("h", HORIZONTAL)):
        capacity[direction] = sum(args.gcell / PITCH_UM[layer] * (1 - adjust.get(layer, 0)) for layer in layers)

    die, blocks = read_def(args.def_file, read_macro_sizes(args.lef))
    usage = read_guides(args.guide, args.gcell)
    marks = read_report(args.report)

    columns = int(round((die[2] - die[0]) / args.gcell))
    rows = int(round((die[3] - die[1]) / args.gcell))
    size = args.pixels
    width, height = columns * size, rows * size
    pixels = bytearray(width * height * 3)

    def paint(column, row, rgb):
        for dy in range(size):
            y = (rows - 1 - row) * size + dy
            for dx in range(size):
                offset = (y * width + column * size + dx) * 3
                pixels[offset:offset + 3] = bytes(rgb)

    def inside_block(x, y):
        return any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in blocks)

    for column in range(columns):
        for row in range(rows):
            x, y = (column + 0.5) * args.gcell, (row + 0.5) * args.gcell
            if inside_block(x, y):
                paint(column, row, (110, 110, 110))
                continue
            share = max(usage.get((column, row, "v"), 0) / capacity["v"],
                        usage.get((column, row, "h"), 0) / capacity["h"])
            paint(column, row, colour(share))
    for x0, y0, x1, y1 in marks:
        for column in range(int(x0 // args.gcell), max(int(x1 // args.gcell), int(x0 // args.gcell) + 1)):
            for row in range(int(y0 // args.gcell), max(int(y1 // args.gcell), int(y0 // args.gcell) + 1)):
                if 0 <= column < columns and 0 <= row < rows:
                    paint(column, row, (255, 255, 255))
    write_png(args.png, pixels, width, height)
    print(f"congestion_map: {columns} x {rows} gcells, {len(blocks)} blocks, {len(marks)} overflowed edges, "
          f"capacity {capacity['v']:.1f} vertical and {capacity['h']:.1f} horizontal tracks a gcell -> {args.png}")


if __name__ == "__main__":
    main()
