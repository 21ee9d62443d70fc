#!/usr/bin/env python3
"""Hold gap at one corner between the layout's timer and sign-off.

Reads the layout timer's end report (report_checks -format end) and the
tab-separated slack list of a sign-off timing run, pairs the ends, and prints
how much better the layout's timer reads them, over the ends it reads under
each of a few slacks.
"""
import argparse
import re
import statistics
import sys


def layout_slacks(path):
    slacks = {}
    for line in open(path):
        match = re.match(r"^(\S+)\s+\((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
        if match:
            slacks.setdefault(match.group(1), float(match.group(5)))
    return slacks


def signoff_slacks(path):
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 6 and fields[0] == "slack" and fields[1] == "min":
            value = float(fields[4]) * 1000
            slacks[fields[5]] = min(value, slacks.get(fields[5], value))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="end report of the layout's timer, in ps")
    parser.add_argument("signoff", help="sta.tsv of a sign-off timing run, in ns")
    parser.add_argument("--under", type=float, nargs="+", default=[6, 8, 10, 15])
    args = parser.parse_args()
    layout = layout_slacks(args.layout)
    signoff = signoff_slacks(args.signoff)
    if not layout or not signoff:
        print("FAIL no ends read")
        return 1
    pairs = [(layout[end] - signoff[end], end, layout[end], signoff[end]) for end in layout if end in signoff]
    print(f"hold_gap: {len(pairs)} ends paired of {len(layout)} in the layout's report")
    for limit in args.under:
        chosen = [pair for pair in pairs if pair[2] < limit]
        if not chosen:
            continue
        gaps = [pair[0] for pair in chosen]
        worst = max(chosen)
        print(f"hold_gap: under {limit:g} ps here, {len(chosen)} ends: gap median {statistics.median(gaps):.2f}, "
              f"largest {worst[0]:.2f} ps at {worst[1]} ({worst[2]:.2f} here, {worst[3]:.2f} at sign-off)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
