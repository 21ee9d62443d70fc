#!/usr/bin/env python3
"""PNG of a placed DEF: macros, registers, other cells and signal pins."""

import argparse
import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef  # noqa: E402

BACKGROUND = (255, 255, 255)
CORE = (236, 236, 236)
MACRO = (150, 150, 150)
REGISTER = (34, 68, 136)
LOGIC = (102, 170, 221)
BUFFER = (68, 170, 119)
PIN = (204, 51, 17)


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("output")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.design)
    units = design["units"]
    die = [value / units for value in design["die"]]
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = round((die[3] - die[1]) * scale)
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, color):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width, max(left + 1, int((x1 - die[0]) * scale + 0.5)))
        top = max(0, int((die[3] - y1) * scale))
        bottom = min(height, max(top + 1, int((die[3] - y0) * scale + 0.5)))
        for y in range(top, bottom):
            start = (y * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(color) * (right - left)

    for x, y, count, step in design["rows"]:
        fill(x / units, y / units, (x + count * step) / units, y / units + 0.27, CORE)

    for component in design["components"].values():
        if component["location"] is None:
            continue
        master = component["master"]
        size = masters[master]["size"]
        x, y = component["location"][0] / units, component["location"][1] / units
        if component["orient"] in ("E", "W", "FE", "FW"):
            size = size[::-1]
        if masters[master]["class"].startswith("BLOCK"):
            color = MACRO
        elif master.startswith(("SDF", "DFF", "DLL", "ICG")):
            color = REGISTER
        elif master.startswith(("BUF", "HB")):
            color = BUFFER
        elif master.startswith("TAPCELL"):
            continue
        else:
            color = LOGIC
        fill(x, y, x + size[0], y + size[1], color)

    mark = 1.2 / scale
    for pin in design["pins"].values():
        if pin.get("use") in ("POWER", "GROUND") or pin["location"] is None:
            continue
        x, y = pin["location"][0] / units, pin["location"][1] / units
        fill(x - mark, y - mark, x + mark, y + mark, PIN)

    write_png(args.output, width, height, pixels)


if __name__ == "__main__":
    main()
