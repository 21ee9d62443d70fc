#!/usr/bin/env python3
"""Write a copy of a block timing model with every arc of one output taken out."""

import argparse

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("liberty")
parser.add_argument("output")
parser.add_argument("--pin", default="core_ret0_valid")
args = parser.parse_args()

text = open(args.liberty).read()
start = text.index(f'pin("{args.pin}")')
end = text.index("{", start) + 1
depth = 1
while depth:
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    end += 1

# each timing() group of the pin goes, with its nested tables
kept = []
position = start
dropped = 0
while True:
    found = text.find("timing()", position, end)
    if found < 0:
        break
    close = text.index("{", found) + 1
    depth = 1
    while depth:
        depth += {"{": 1, "}": -1}.get(text[close], 0)
        close += 1
    kept.append(text[position:found])
    position = close
    dropped += 1
kept.append(text[position:end])
open(args.output, "w").write(text[:start] + "".join(kept) + text[end:])
print(f"drop_arc: {dropped} timing groups of {args.pin} taken out in {args.output}")
