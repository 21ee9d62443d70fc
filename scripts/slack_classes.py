#!/usr/bin/env python3
"""Worst setup slack by path class from a sign-off timing list.

Reads the tab-separated slack list of one mode and corner of a sign-off
timing run and prints, for each class of path, the worst slack, the ends
that miss and their total, so that runs can be compared class by class.
"""
import argparse
import re
import sys

# classes by end register, then by start; the first match wins
CLASSES = [
    ("output port", lambda start, end: "/" not in end and "$" not in end),
    ("input port", lambda start, end: "/" not in start and "$" not in start),
    ("stage A", lambda start, end: end.startswith("u_stage_a.")),
    ("load return", lambda start, end: end.startswith("u_stage_w.")),
    ("store buffer", lambda start, end: end.startswith("u_store_buffer.")),
    ("request queue", lambda start, end: end.startswith("u_queue.")),
    ("tag lookup", lambda start, end: end.startswith("u_tag_lookup.")),
    ("miss and L2", lambda start, end: re.match(r"u_(miss_unit|refill|writeback|dirty_queue)\.", end) is not None),
    ("macro pin", lambda start, end: ".u_macro/" in end),
]


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sta", help="timing/MODE/CORNER/sta.tsv of a sign-off run")
    parser.add_argument("--check", default="max", choices=["max", "min"], help="setup (max) or hold (min)")
    args = parser.parse_args()
    worst = {}
    count = 0
    for line in open(args.sta):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != args.check:
            continue
        if len(fields) < 7:
            sys.exit(f"slack_classes: unreadable line: {line.strip()}")
        slack = float(fields[4]) * 1000
        name = classify(fields[6], fields[5])
        entry = worst.setdefault(name, [slack, 0, 0.0, fields[6], fields[5]])
        if slack < entry[0]:
            entry[0], entry[3], entry[4] = slack, fields[6], fields[5]
        if slack < 0:
            entry[1] += 1
            entry[2] += slack
        count += 1
    if not count:
        sys.exit("slack_classes: no slack lines")
    print(f"{'class':14s} {'worst ps':>9s} {'ends missing':>12s} {'total ps':>9s}  worst path")
    for name, (slack, missing, total, start, end) in sorted(worst.items(), key=lambda item: item[1][0]):
        print(f"{name:14s} {slack:9.1f} {missing:12d} {total:9.1f}  {start} -> {end}")


if __name__ == "__main__":
    main()
