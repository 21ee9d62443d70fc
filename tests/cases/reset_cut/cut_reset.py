#!/usr/bin/env python3
"""Write a copy of a netlist in which one register no longer sees the reset."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))
import scan_chains
from netlist_edit import reconnect

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--top", default="pagosa_l1d")
parser.add_argument("--register", default="u_writeback.wb_valid")
parser.add_argument("--synchronizer", default="u_clk_reset.second_q")
parser.add_argument("--depth", type=int, default=8, help="gate levels searched behind the register")
args = parser.parse_args()

# cell functions, in three values (None is unknown)
functions = {}
for path in args.liberty:
    cell = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
        if match:
            cell = match.group(1)
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)", line)
        if match:
            pin = match.group(1)
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell:
            functions.setdefault(cell, {})[pin] = match.group(1)


def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            value = factor()
            return None if value is None else 1 - value
        if token == "(":
            value = disjunction()
            take()
            return value
        if token in ("0", "1"):
            return int(token)
        return values.get(token)

    def conjunction():
        value = factor()
        while peek() in ("*", "&"):
            take()
            other = factor()
            value = 0 if 0 in (value, other) else (None if None in (value, other) else 1)
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            other = conjunction()
            value = None if None in (value, other) else value ^ other
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            other = exclusive()
            value = 1 if 1 in (value, other) else (None if None in (value, other) else 0)
        return value

    return disjunction()


cells, drivers, aliases = scan_chains.read_netlist(args.netlist, args.top)
loads = {}
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if pin not in scan_chains.OUTPUT_PINS:
            loads.setdefault(net, []).append(name)


def find(prefix):
    names = [name for name, (master, _) in cells.items()
             if (name == prefix or name.startswith(prefix + "$")) and master.startswith(("DFF", "SDF"))]
    if len(names) != 1:
        sys.exit(f"cut_reset: {len(names)} registers named {prefix}")
    return names[0]


def propagate(in_reset):
    """Net values with the functional mode set and the reset held or released."""
    values = {"scan_mode": 0, "scan_en": 0, "rst_n": 0 if in_reset else 1, "1'b0": 0, "1'b1": 1}
    values[cells[find(args.synchronizer)][1]["QN"]] = 1 if in_reset else 0
    for name, (master, pins) in cells.items():
        if master.startswith("TIEHI"):
            values[pins["H"]] = 1
        elif master.startswith("TIELO"):
            values[pins["L"]] = 0
    frontier = list(values)
    while frontier:
        net = frontier.pop()
        for name in loads.get(net, []):
            master, pins = cells[name]
            if master.startswith(("DFF", "SDF", "DLL", "DHL", "ICG")) or master not in functions:
                continue
            inputs = {pin: values.get(source) for pin, source in pins.items()}
            for output, expression in functions[master].items():
                if output in pins and pins[output] not in values:
                    value = evaluate(expression, inputs)
                    if value is not None:
                        values[pins[output]] = value
                        frontier.append(pins[output])
    return values


held = propagate(True)
released = propagate(False)
reset_nets = {net for net in held if net in released and held[net] != released[net]}

# every gate input in the register's data cone that reads a reset net is tied
# to its released value, so the register is never cleared
register = find(args.register)
cone = [(cells[register][1]["D"], 0)]
seen = set()
cuts = []
while cone:
    net, depth = cone.pop(0)
    if net in seen or net not in drivers or depth > args.depth:
        continue
    seen.add(net)
    name, _ = drivers[net]
    master, pins = cells[name]
    if master.startswith(("DFF", "SDF", "DLL", "DHL")):
        continue
    for pin, source in pins.items():
        if pin in scan_chains.OUTPUT_PINS:
            continue
        if source in reset_nets:
            cuts.append((name, pin, released[source]))
        else:
            cone.append((source, depth + 1))
if not cuts:
    sys.exit(f"cut_reset: no reset in the data cone of {register}")

text = open(args.netlist).read()
for name, pin, value in cuts:
    text = reconnect(text, name, pin, f"1'b{value}")
    print(f"cut_reset: {cells[name][0]} {name}.{pin} tied to {value}")
open(args.output, "w").write(text)
print(f"cut_reset: {register} no longer sees the reset")
