#!/usr/bin/env python3
"""Write a copy of the block's LEF abstract with one east pin moved to the west edge."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("lef")
parser.add_argument("output")
parser.add_argument("--pin", default="l2_req_ready")
args = parser.parse_args()

text = open(args.lef).read()
width = float(re.search(r"^\s*SIZE\s+([\d.]+)\s+BY", text, re.M).group(1))
start = text.index(f"  PIN {args.pin}\n")
end = text.index(f"  END {args.pin}\n", start)


def mirror(match):
    x_low, y_low, x_high, y_high = (float(value) for value in match.group(1, 2, 3, 4))
    return f"RECT  {width - x_high:.3f} {y_low:.3f} {width - x_low:.3f} {y_high:.3f} ;"


pin = re.sub(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;", mirror, text[start:end])
open(args.output, "w").write(text[:start] + pin + text[end:])
print(f"move_pin: {args.pin} mirrored to the other side edge in {args.output}")
