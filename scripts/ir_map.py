#!/usr/bin/env python3
"""PNG map of the static IR drop on both rails from the per-pin voltage files of the sign-off's ir check."""

import argparse
import csv
import struct
import sys
import zlib

BACKGROUND = (255, 255, 255)
EMPTY = (200, 200, 200)
OVER = (200, 0, 200)
STOPS = [(0.0, (40, 40, 160)), (0.33, (40, 170, 80)), (0.66, (240, 220, 40)), (1.0, (210, 30, 30))]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def colour(share):
    if share > 1.0:
        return OVER
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def read_drops(path, supply):
    drops = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if supply else volts
            drops.append((float(row["X location"]), float(row["Y location"]), drop))
    if not drops:
        sys.exit(f"{path}: no pins")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="voltage file of the power rail")
    parser.add_argument("--ground", required=True, help="voltage file of the ground rail")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage, V")
    parser.add_argument("--limit", type=float, default=3.0, help="drop limit, percent of the supply")
    parser.add_argument("--die", type=float, nargs=2, default=(276.075, 220.860), metavar=("W", "H"),
                        help="die size, um")
    parser.add_argument("--square", type=float, default=1.0, help="side of a map square, um")
    parser.add_argument("--scale", type=int, default=2, help="pixels per square")
    parser.add_argument("output")
    args = parser.parse_args()

    limit = args.supply * args.limit / 100
    columns = int(args.die[0] / args.square) + 1
    rows = int(args.die[1] / args.square) + 1
    margin = 10
    bar = 16
    width = 2 * columns * args.scale + 3 * margin
    height = rows * args.scale + 3 * margin + bar
    pixels = bytearray(BACKGROUND * (width * height))

    def paint(x, y, rgb):
        for dy in range(args.scale):
            start = ((y + dy) * width + x) * 3
            pixels[start:start + 3 * args.scale] = bytes(rgb) * args.scale

    for index, (path, supply) in enumerate(((args.power, args.supply), (args.ground, 0.0))):
        worst = {}
        drops = read_drops(path, supply)
        for x, y, drop in drops:
            key = (min(int(x / args.square), columns - 1), min(int(y / args.square), rows - 1))
            worst[key] = max(worst.get(key, 0.0), drop)
        left = margin + index * (columns * args.scale + margin)
        for column in range(columns):
            for row in range(rows):
                drop = worst.get((column, row))
                rgb = EMPTY if drop is None else colour(drop / limit)
                paint(left + column * args.scale, margin + (rows - 1 - row) * args.scale, rgb)
        peak = max(drop for _, _, drop in drops)
        print(f"{path}: {len(drops)} pins, worst drop {peak * 1000:.1f} mV "
              f"({peak / args.supply * 100:.2f}% of {args.supply} V)")

    # colour bar from no drop to the limit, then the colour above it
    top = 2 * margin + rows * args.scale
    span = width - 2 * margin
    for step in range(span):
        share = step / (span * 0.9)
        rgb = colour(share) if share <= 1.0 else OVER
        for dy in range(bar):
            start = ((top + dy) * width + margin + step) * 3
            pixels[start:start + 3] = bytes(rgb)

    write_png(args.output, width, height, pixels)


if __name__ == "__main__":
    main()
