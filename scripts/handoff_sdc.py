#!/usr/bin/env python3
"""Write one mode's constraints as a single file for the integrator."""

import argparse
import os
import re
import sys

# commands that set up the block's own boundary, which the chip replaces
BLOCK_ONLY = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_driving_cell",
              "set_load", "set_input_delay", "set_output_delay")
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")


def stop(message):
    sys.exit(f"handoff_sdc: {message}")


def logical_lines(text):
    pending = ""
    for line in text.splitlines():
        if line.endswith("\\"):
            pending += line + "\n"
            continue
        yield pending + line
        pending = ""
    if pending:
        yield pending


def block_only(command):
    words = command.split()
    if not words:
        return False
    if words[0] in BLOCK_ONLY:
        return True
    # an exception from a port to a port lies wholly outside the chip's view of the block
    return words[0] in EXCEPTIONS and re.search(r"-from\s+\[get_ports\b", command) and re.search(r"-to\s+\[get_ports\b", command)


def flatten(path, constraints_dir, seen):
    if path in seen:
        stop(f"{path} sources itself")
    seen = seen | {path}
    if not os.path.exists(path):
        stop(f"no file {path}")
    with open(path) as handle:
        text = handle.read()
    out = []
    for line in logical_lines(text):
        stripped = line.strip()
        if re.match(r"^set\s+constraints_dir\s", stripped):
            continue
        match = re.match(r"^source\s+\[file join \$constraints_dir (\S+)\]$", stripped)
        if match:
            included = os.path.join(constraints_dir, match.group(1))
            out.append(f"# {os.path.relpath(included)}")
            out.extend(flatten(included, constraints_dir, seen))
            out.append("")
            continue
        if re.match(r"^source\s+/opt/signoff/sdc\.tcl$", stripped):
            out.append("# sign-off adds the -reference_pin of that mean once the tree is built, and here the delays count from the clock edge")
            continue
        if stripped.startswith("source"):
            stop(f"{path}: cannot inline '{stripped}'")
        match = re.match(r"^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$", line)
        if match:
            indent, name, clock = match.groups()
            out.append(f"{indent}set {name} {{-clock {clock}}}")
            continue
        if "at_mean_arrival" in line or "mean_clock_arrival" in line:
            stop(f"{path}: cannot resolve '{stripped}'")
        if not stripped.startswith("#") and block_only(stripped):
            line += "  ;# block only"
        out.append(line)
    while out and not out[-1]:
        out.pop()
    return [line for index, line in enumerate(out) if line or index == 0 or out[index - 1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="the mode's constraints, such as constraints/func.sdc")
    parser.add_argument("--top", default="pagosa_l1d")
    args = parser.parse_args()

    mode = os.path.splitext(os.path.basename(args.sdc))[0]
    lines = flatten(args.sdc, os.path.dirname(args.sdc), frozenset())
    header = [
        f"# {args.top} constraints in {mode} mode, written by scripts/handoff_sdc.py from {args.sdc}",
        "# and the files that it sources. Times are in ps and loads in fF. Lines marked block only",
        "# constrain the block when it is timed alone, and the others also apply at the chip level.",
        "",
    ]
    if not lines[0]:
        lines = lines[1:]
    sys.stdout.write("\n".join(header + lines) + "\n")


if __name__ == "__main__":
    main()
