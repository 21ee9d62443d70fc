#!/usr/bin/env python3
"""Feed points of the supplies on their M7 straps, 50 um apart from the die edges.

Each point of the 50 um array goes to the nearest M7 strap of the net and is
kept within the strap's length. The output is the [power] sources table of the
sign-off configuration.
"""

import argparse
import re
import sys

PITCH = 50.0
LAYER = "M7"


def read_straps(path):
    units = 1000
    die = None
    straps = {}
    net = None
    in_special = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            die = [n / units for n in numbers[:4]]
        elif words[0] == "SPECIALNETS":
            in_special = True
        elif words[:2] == ["END", "SPECIALNETS"]:
            in_special = False
        elif in_special and words[0] == "-":
            net = words[1]
        elif in_special and LAYER in words and "STRIPE" in words:
            numbers = [w for w in words[words.index(LAYER) + 1:] if re.fullmatch(r"-?\d+|\*", w)]
            x0, y0, x1, y1 = numbers[1:5]
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 == x1:
                low, high = sorted((int(y0), int(y1)))
                straps.setdefault(net, []).append((int(x0) / units, low / units, high / units))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF with the power grid")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    die, straps = read_straps(args.design)
    for net in args.nets:
        if net not in straps:
            sys.exit(f"{args.design}: no {LAYER} straps on {net}")
        columns = []
        x = die[0]
        while x <= die[2] + 1e-6:
            points = []
            y = die[1]
            while y <= die[3] + 1e-6:
                column, low, high = min(straps[net], key=lambda s: abs(s[0] - x))
                points.append((column, min(max(y, low), high)))
                y += PITCH
            columns.append(", ".join(f'["{LAYER}", {px:.3f}, {py:.3f}]' for px, py in points))
            x += PITCH
        print(f"sources.{net} = [")
        for points in columns:
            print(f"  {points},")
        print("]")


if __name__ == "__main__":
    main()
