#!/usr/bin/env python3
"""Hold the block's timing models to its ports: arcs from its clock to every output and checks at every input."""

import argparse
import re
import sys
import tomllib

from check_lef_pins import read_ports

# clock of each port group
PORT_CLOCKS = [
    (r"apb_.*", "pclk"),
    (r"core_.*|l2_.*|scan_in|scan_out", "clk"),
]
ASYNCHRONOUS = {"rst_n", "presetn"}


def read_liberty(path):
    """Pins of the first cell: {name: {"direction": str, "clock": bool, "arcs": [(related_pin, timing_type)]}}."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    pins = {}
    stack = []
    pin = None
    timing = None
    for line in text.splitlines():
        line = line.strip()
        if not line:
            continue
        opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if opened:
            group, argument = opened.group(1), opened.group(2).strip().strip('"')
            stack.append(group)
            if group == "cell" and "cell" in stack[:-1]:
                raise SystemExit(f"check_liberty_arcs: nested cell in {path}")
            if group == "pin" and stack.count("cell") == 1:
                pin = {"direction": None, "clock": False, "arcs": []}
                pins[argument] = pin
            elif group == "timing" and pin is not None:
                timing = {"related_pin": None, "timing_type": "combinational"}
            continue
        if line.startswith("}"):
            group = stack.pop() if stack else None
            if group == "timing" and pin is not None and timing is not None:
                pin["arcs"].append((timing["related_pin"], timing["timing_type"]))
                timing = None
            elif group == "pin":
                pin = None
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if attribute and pin is not None:
            key, value = attribute.group(1), attribute.group(2).strip()
            if timing is not None and key in timing:
                timing[key] = value
            elif timing is None and key == "direction":
                pin["direction"] = value
            elif timing is None and key == "clock":
                pin["clock"] = value == "true"
    if not pins:
        raise SystemExit(f"check_liberty_arcs: no pins in {path}")
    return pins


def allowed_names(path):
    """Ports that the sign-off configuration allows to be unread or constant."""
    config = tomllib.load(open(path, "rb"))
    names = set()
    for entry in config.get("allow", []):
        if entry.get("what") in ("unread_input", "constant_output"):
            names.update(entry.get("names", []))
    return names


def constant_ports(path):
    """Ports held by case analysis in the functional constraints."""
    ports = set()
    for line in open(path):
        match = re.search(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{?(\w+)\}?\]", line.split("#", 1)[0])
        if match:
            ports.add(match.group(1))
    return ports


def scan_clocks(path):
    """Clock of the first flop behind each scan input and of the last before each scan output."""
    clocks = {}
    for line in open(path):
        words = line.split()
        if words[:1] == ["chain"] and "clocks" in words:
            chain_clocks = words[words.index("clocks") + 1].split(",")
            clocks[words[words.index("scan_in") + 1]] = chain_clocks[0]
            clocks[words[words.index("scan_out") + 1]] = chain_clocks[-1]
    return clocks


def clock_of(name, scan):
    if name in scan:
        return scan[name]
    base = re.sub(r"\[\d+\]$", "", name)
    return next((clock for pattern, clock in PORT_CLOCKS if re.fullmatch(pattern, base)), None)


def check(path, ports, exempt, constants, scan):
    pins = read_liberty(path)
    faults = []
    counts = {"outputs": 0, "inputs": 0, "exempt": 0}
    clocks = {clock for _, clock in PORT_CLOCKS}
    for name, direction in sorted(ports.items()):
        pin = pins.get(name)
        if pin is None:
            faults.append(f"{name}: no pin in the model")
            continue
        if pin["direction"] != direction.lower():
            faults.append(f"{name}: direction {pin['direction']}, the netlist has {direction.lower()}")
        arcs = set(pin["arcs"])
        if name in clocks:
            if not pin["clock"]:
                faults.append(f"{name}: not a clock pin")
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if not any(timing_type == kind for _, timing_type in arcs):
                    faults.append(f"{name}: no {kind}")
            continue
        if name in exempt or name in constants:
            counts["exempt"] += 1
            if arcs:
                faults.append(f"{name}: unread, constant or held, yet it has arcs {sorted(arcs)}")
            continue
        if name in ASYNCHRONOUS:
            counts["exempt"] += 1
            if not arcs:
                faults.append(f"{name}: no arc, although its wire is bounded")
            continue
        clock = clock_of(name, scan)
        if clock is None:
            faults.append(f"{name}: the interface gives it no clock")
        elif direction == "OUTPUT":
            counts["outputs"] += 1
            if (clock, "rising_edge") not in arcs:
                faults.append(f"{name}: no arc from the rising edge of {clock}")
        else:
            counts["inputs"] += 1
            for kind in ("setup_rising", "hold_rising"):
                if (clock, kind) not in arcs:
                    faults.append(f"{name}: no {kind} check against {clock}")
        wrong = sorted({related for related, _ in arcs if related not in (clock, None)})
        if wrong:
            faults.append(f"{name}: arcs against {', '.join(wrong)} as well")
    for name in sorted(set(pins) - set(ports)):
        faults.append(f"{name}: pin in the model but no port of the netlist")
    return counts, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--netlist", required=True, help="routed netlist whose ports the models must have")
    parser.add_argument("--top", default="pagosa_l1d")
    parser.add_argument("--allow", required=True, help="sign-off configuration that lists unread and constant ports")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="constraints the models were written from")
    parser.add_argument("--scan", required=True, help="scan description, which gives the clock at each end of a chain")
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    exempt = allowed_names(args.allow)
    constants = constant_ports(args.sdc)
    scan = scan_clocks(args.scan)
    if not scan:
        sys.exit(f"check_liberty_arcs: no chain in {args.scan}")
    failed = False
    for path in args.liberty:
        counts, faults = check(path, ports, exempt, constants, scan)
        print(f"{path}: {counts['outputs']} outputs and {counts['inputs']} inputs checked, "
              f"{counts['exempt']} unread, constant, held or asynchronous")
        for fault in faults:
            print(f"FAIL {path}: {fault}")
        failed = failed or bool(faults)
    if failed:
        sys.exit(1)
    print("PASS every output has an arc from its clock and every input a setup and a hold check")


if __name__ == "__main__":
    main()
