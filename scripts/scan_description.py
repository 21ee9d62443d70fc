#!/usr/bin/env python3
"""Write the scan chains of a routed netlist in shift order, for the tester."""

import argparse
import os
import re
import sys

from scan_chains import read_netlist, Tracer


def shift_settings(path):
    """Case analysis values and clock periods of the shift constraints."""
    constants = {}
    periods = {}
    for line in open(path):
        line = line.split("#", 1)[0]
        case = re.search(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?(\w+)\}?\]", line)
        if case:
            constants[case.group(2)] = case.group(1)
        clock = re.search(r"create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)", line)
        if clock:
            periods[clock.group(1)] = clock.group(2)
    return constants, periods


def walk(tracer, chain):
    """Stages from scan_in to scan_out: (kind, instance, cell, clock, inverts)."""
    net = tracer.resolve(f"scan_out[{chain}]")
    source = f"scan_in[{chain}]"
    stages = []
    while net != source:
        if net not in tracer.drivers:
            raise ValueError(f"net {net} has no driver")
        name, pin = tracer.drivers[net]
        master, pins = tracer.cells[name]
        if master.startswith("SDFH") and pin == "QN":
            stages.append(("flop", name, master, tracer.clock_port(pins.get("CLK", "")), 1))
            net = pins.get("SI", "")
        elif master.startswith("DLL") and pin == "Q":
            stages.append(("lockup", name, master, tracer.clock_port(pins.get("CLK", "")), 0))
            net = pins.get("D", "")
        elif re.match(r"(BUF|HB)", master) and pin == "Y":
            stages.append(("buffer", name, master, "", 0))
            net = pins.get("A", "")
        elif re.match(r"(INV|CKINV)", master) and pin == "Y":
            stages.append(("inverter", name, master, "", 1))
            net = pins.get("A", "")
        else:
            raise ValueError(f"net {net} is driven by {master} {name}.{pin}")
        if not net:
            raise ValueError(f"{master} {name} has an open input")
        net = tracer.resolve(net)
        if len(stages) > len(tracer.cells):
            raise ValueError("the chain loops")
    return stages[::-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pagosa_l1d")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--shift-sdc", required=True, help="constraints of the shift mode")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="a port held at a value during shift")
    parser.add_argument("--capture", action="append", default=[], metavar="PORT=VALUE",
                        help="a port held at a value during capture")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, drivers, aliases = read_netlist(args.netlist, args.top)
    tracer = Tracer(cells, drivers, aliases)
    constants, periods = shift_settings(args.shift_sdc)
    if not constants or not periods:
        sys.exit(f"scan_description: no case analysis or clock in {args.shift_sdc}")

    chains = []
    for chain in range(args.chains):
        try:
            chains.append(walk(tracer, chain))
        except ValueError as fault:
            sys.exit(f"scan_description: chain {chain} is broken: {fault}")

    lines = [
        f"# scan chains of {args.top}, written by scripts/scan_description.py from {os.path.basename(args.netlist)}",
        "# Stages are listed in shift order from scan_in. load is 1 where the stage holds the inverse of the",
        "# bit shifted in at scan_in, and unload is 1 where scan_out shows the inverse of the stage's value.",
        "# Every scan flop shifts out through QN, so each one inverts. A lockup stage is a latch that is",
        "# transparent while its clock is low, so the flop after it takes the bit of the edge before.",
        "# Both shift clocks come from one tester clock, in phase.",
        f"design {args.top}",
        f"chains {args.chains}",
    ]
    for port, value in constants.items():
        lines.append(f"shift_constant {port} {value}")
    for hold in args.hold:
        port, value = hold.split("=")
        lines.append(f"shift_hold {port} {value}")
    for clock, period in periods.items():
        lines.append(f"shift_clock {clock} period_ps {period} edge rising")
    for capture in args.capture:
        port, value = capture.split("=")
        lines.append(f"capture_constant {port} {value}")

    for chain, stages in enumerate(chains):
        flops = [stage for stage in stages if stage[0] == "flop"]
        lockups = [stage for stage in stages if stage[0] == "lockup"]
        clocks = []
        for stage in flops:
            if stage[3] not in clocks:
                clocks.append(stage[3])
        total = sum(stage[4] for stage in stages)
        lines.append("")
        lines.append(f"chain {chain} scan_in scan_in[{chain}] scan_out scan_out[{chain}] length {len(flops)} "
                     f"lockups {len(lockups)} clocks {','.join(clocks)} inverts {total % 2}")
        lines.append("# position kind load unload clock cell instance")
        before = 0
        position = 0
        for kind, name, master, clock, inverts in stages:
            if kind in ("flop", "lockup"):
                position += 1
                load = before % 2
                unload = (total - before) % 2
                lines.append(f"{position} {kind} {load} {unload} {clock} {master} {name}")
            before += inverts
        lines.append(f"end chain {chain}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"scan_description: {args.chains} chains, "
          f"{sum(1 for stages in chains for stage in stages if stage[0] == 'flop')} flops, written to {args.out}")


if __name__ == "__main__":
    main()
