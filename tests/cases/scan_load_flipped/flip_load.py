#!/usr/bin/env python3
"""Write a copy of a scan description with the polarity of one flop of one chain turned over."""

import argparse

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("description")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=3)
args = parser.parse_args()

lines = open(args.description).read().splitlines()
start = lines.index(next(line for line in lines if line.startswith(f"chain {args.chain} ")))
end = lines.index(f"end chain {args.chain}")
flops = [index for index in range(start, end) if lines[index].split()[1:2] == ["flop"]]
victim = flops[len(flops) // 2]
words = lines[victim].split()
words[2] = str(1 - int(words[2]))
words[3] = str(1 - int(words[3]))
lines[victim] = " ".join(words)
open(args.output, "w").write("\n".join(lines) + "\n")
print(f"flip_load: {words[6]}, position {words[0]} of chain {args.chain}, turned over")
