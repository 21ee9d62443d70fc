#!/usr/bin/env python3
"""Split the hold gap at macro input pins between two timings of one layout.

Reads two pin tables written by flow/1150/probe_hold_gap.tcl (the layout's
own extraction and sign-off's), and optionally sign-off's sta.tsv, and prints
for each pin class (macro kind and pin name) the number of pins, the largest
gap and, at that pin, its parts: launch clock, launch-to-pin data delay,
capture clock at the macro, and the rest (uncertainty, reconvergence
pessimism, hold time). A gap is the own slack less sign-off's; a positive part
makes sign-off's slack smaller. Exits 1 on a missing pin or an unparsed line.
"""
import argparse
import re
import sys


def read_pins(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:6] != ["pin", "slack_ps", "data_arrival_ps", "launch_clock_ps", "clock_arrival_ps", "required_ps"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            pin, slack, data, launch, clock, required, start = fields
            try:
                launch = None if launch == "port" else float(launch)
                table[pin] = dict(slack=float(slack), data=float(data), launch=launch,
                                  clock=float(clock), required=float(required), start=start)
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
    return table


def read_signoff(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "min", "hold"] and len(fields) >= 6:
                slacks[fields[5]] = 1000.0 * float(fields[4])
    return slacks


def pin_class(pin):
    match = re.match(r"u_(data|tag)_.*\.u_macro/([a-z_]+)", pin)
    if not match:
        sys.exit(f"unparsed pin name {pin}")
    return f"{match.group(1)} {match.group(2)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("own")
    parser.add_argument("signoff_extraction")
    parser.add_argument("--sta-tsv", help="sign-off's sta.tsv of the same corner, to compare the second table with")
    parser.add_argument("--list-below", type=float, metavar="PS",
                        help="also list every pin whose own hold slack lies under PS, by sign-off slack")
    args = parser.parse_args()
    own = read_pins(args.own)
    other = read_pins(args.signoff_extraction)
    if set(own) != set(other):
        sys.exit("the two tables name different pins")
    if args.sta_tsv:
        signoff = read_signoff(args.sta_tsv)
        missing = [pin for pin in other if pin not in signoff]
        if missing:
            sys.exit(f"{len(missing)} pins have no hold line in {args.sta_tsv}, e.g. {missing[0]}")
        worst = max(abs(other[pin]["slack"] - signoff[pin]) for pin in other)
        print(f"sign-off extraction against sign-off: largest slack difference {worst:.2f} ps over {len(other)} pins")
    classes = {}
    for pin in own:
        a, b = own[pin], other[pin]
        gap = a["slack"] - b["slack"]
        if a["launch"] is None or b["launch"] is None:
            launch = data = float("nan")
        else:
            launch = a["launch"] - b["launch"]
            data = (a["data"] - a["launch"]) - (b["data"] - b["launch"])
        capture = b["clock"] - a["clock"]
        rest = (b["required"] - b["clock"]) - (a["required"] - a["clock"])
        entry = classes.setdefault(pin_class(pin), [])
        entry.append((gap, launch, data, capture, rest, pin, b["slack"]))
    print(f"{'class':<16}{'pins':>6}{'gap max':>9}{'mean':>7}{'launch':>8}{'data':>7}{'capture':>9}{'rest':>7}"
          f"{'so slack':>10}  pin of the largest gap")
    for name in sorted(classes):
        entries = classes[name]
        gap, launch, data, capture, rest, pin, slack = max(entries)
        mean = sum(entry[0] for entry in entries) / len(entries)
        print(f"{name:<16}{len(entries):>6}{gap:>9.2f}{mean:>7.2f}{launch:>8.2f}{data:>7.2f}{capture:>9.2f}{rest:>7.2f}"
              f"{slack:>10.2f}  {pin}")

    if args.list_below is not None:
        rows = [entry for entries in classes.values() for entry in entries if own[entry[5]]["slack"] < args.list_below]
        print(f"pins with own hold slack under {args.list_below:g} ps: {len(rows)}")
        print(f"{'pin':<36}{'own':>8}{'sign-off':>10}{'gap':>7}{'launch':>8}{'data':>7}{'capture':>9}")
        for gap, launch, data, capture, rest, pin, slack in sorted(rows, key=lambda row: row[6]):
            print(f"{pin:<36}{own[pin]['slack']:>8.2f}{slack:>10.2f}{gap:>7.2f}{launch:>8.2f}{data:>7.2f}{capture:>9.2f}")


if __name__ == "__main__":
    main()
