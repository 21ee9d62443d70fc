#!/usr/bin/env python3
"""Write a copy of a stitched netlist with one scan connection cut."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))
import scan_chains
from netlist_edit import reconnect

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", default="pagosa_l1d")
parser.add_argument("--chain", type=int, default=3)
args = parser.parse_args()

cells, drivers, aliases = scan_chains.read_netlist(args.netlist, args.top)
stages, _, fault = scan_chains.Tracer(cells, drivers, aliases).trace(args.chain)
if fault:
    sys.exit(f"chain {args.chain} is already broken: {fault}")
flops = [name for kind, name, _ in stages if kind == "flop"]
victim = flops[len(flops) // 2]

# the scan input of the middle flop is left open
text = reconnect(open(args.netlist).read(), victim, "SI", "")
open(args.output, "w").write(text)
print(f"cut_scan: SI of {victim}, flop {len(flops) // 2 + 1} of {len(flops)} on chain {args.chain}, left open")
