#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from each scan_out back to its scan_in."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(rf"^\s*module\s+{top}\b", text, re.M)
    if not start:
        raise SystemExit(f"scan_chains: no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    header_end = body.find(");")
    body = body[header_end + 2:]

    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(body)}
    return cells, drivers, aliases


def read_report(path):
    lengths = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 4 and words[0] == "chain" and words[2] == "length":
            lengths[int(words[1])] = int(words[3])
    return lengths


class Tracer:
    def __init__(self, cells, drivers, aliases):
        self.cells = cells
        self.drivers = drivers
        self.aliases = aliases
        self.clock_of_net = {}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def clock_port(self, net):
        net = self.resolve(net)
        if net in self.clock_of_net:
            return self.clock_of_net[net]
        port = net
        if net in self.drivers:
            name, _ = self.drivers[net]
            master, pins = self.cells[name]
            for pin in ("CLK", "A"):
                if pin in pins and re.match(r"(ICG|BUF|INV|HB|CKINV)", master):
                    port = self.clock_port(pins[pin])
                    break
        self.clock_of_net[net] = port
        return port

    def trace(self, chain):
        """Walk back from scan_out[chain]; return stages in shift order and the fault, if any."""
        net = self.resolve(f"scan_out[{chain}]")
        source = f"scan_in[{chain}]"
        stages = []
        inversions = 0
        while net != source:
            if net not in self.drivers:
                return stages[::-1], inversions, f"net {net} has no driver"
            name, pin = self.drivers[net]
            master, pins = self.cells[name]
            if master.startswith("SDFH") and pin == "QN":
                stages.append(("flop", name, self.clock_port(pins.get("CLK", ""))))
                inversions += 1
                net = pins.get("SI", "")
            elif master.startswith("DLL") and pin == "Q":
                stages.append(("lockup", name, self.clock_port(pins.get("CLK", ""))))
                net = pins.get("D", "")
            elif re.match(r"(BUF|HB)", master) and pin == "Y":
                net = pins.get("A", "")
            elif re.match(r"(INV|CKINV)", master) and pin == "Y":
                inversions += 1
                net = pins.get("A", "")
            else:
                return stages[::-1], inversions, f"net {net} is driven by {master} {name}.{pin}"
            if not net:
                return stages[::-1], inversions, f"{master} {name} has an open input"
            net = self.resolve(net)
            if len(stages) > len(self.cells):
                return stages[::-1], inversions, "the chain loops"
        return stages[::-1], inversions, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pagosa_l1d")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--report", help="chain report of the stitching step, to compare lengths with")
    parser.add_argument("--svh", help="write the chain lengths and inversions for the testbench here")
    args = parser.parse_args()

    cells, drivers, aliases = read_netlist(args.netlist, args.top)
    tracer = Tracer(cells, drivers, aliases)
    reported = read_report(args.report) if args.report else {}
    scan_flops = {name for name, (master, _) in cells.items() if master.startswith("SDFH")}

    faults = []
    lengths = []
    inverts = []
    chained = set()
    print(f"{'chain':>5} {'flops':>6} {'report':>6} {'pclk':>5} {'lockups':>7} {'inverts':>7}  result")
    for chain in range(args.chains):
        stages, inversions, fault = tracer.trace(chain)
        flops = [stage for stage in stages if stage[0] == "flop"]
        chained.update(name for _, name, _ in flops)
        length = len(flops)
        problems = []
        if fault:
            problems.append(f"broken: {fault}, {length} flops traced from scan_out")
            # the simulation still runs, with the reported length and QN parity
            length = reported.get(chain, 0)
            inversions = length
        if chain in reported and reported[chain] != length:
            problems.append(f"the report gives {reported[chain]} flops")
        previous = None
        for kind, name, clock in stages:
            if kind == "flop" and previous is not None and previous[0] == "flop" and previous[2] != clock:
                problems.append(f"{previous[1]} on {previous[2]} feeds {name} on {clock} without a lockup latch")
            previous = (kind, name, clock)
        pclk_flops = sum(1 for kind, _, clock in flops if clock == "pclk")
        lockups = sum(1 for stage in stages if stage[0] == "lockup")
        result = "; ".join(problems) if problems else "ok"
        report_length = reported.get(chain, "-")
        print(f"{chain:>5} {length:>6} {report_length:>6} {pclk_flops:>5} {lockups:>7} {inversions % 2:>7}  {result}")
        faults.extend(f"chain {chain}: {problem}" for problem in problems)
        lengths.append(length)
        inverts.append(inversions % 2)

    unchained = scan_flops - chained
    print(f"scan flops {len(scan_flops)}, on chains {len(chained & scan_flops)}, on no chain {len(unchained)}")
    if unchained:
        faults.append(f"{len(unchained)} scan flops on no chain, such as {sorted(unchained)[0]}")
    if lengths:
        longest, shortest = max(lengths), min(lengths)
        if longest:
            print(f"balance: longest {longest}, shortest {shortest}, spread {100.0 * (longest - shortest) / longest:.1f}%")

    if args.svh:
        with open(args.svh, "w") as out:
            out.write(f"// generated by scripts/scan_chains.py from {args.netlist}\n")
            out.write(f"localparam int CHAINS = {args.chains};\n")
            out.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
            out.write("localparam bit CHAIN_INVERTS [CHAINS] = '{%s};\n" % ", ".join(map(str, inverts)))

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("PASS every chain traced from scan_in to scan_out")


if __name__ == "__main__":
    main()
