#!/usr/bin/env python3
"""List the timing arcs of a block's model that differ from the released one.

An arc is a pin's timing group (related pin, timing type) and table kind.
Each arc that differs by more than the tolerance anywhere in its table is
listed with its value at the table's first entry and its largest change.
"""
import argparse
import re
import sys


def read_arcs(path):
    text = open(path).read()
    arcs = {}
    for pin in re.finditer(r'\n    pin\("([^"]+)"\) \{', text):
        start = pin.end()
        end = text.find('\n    pin("', start)
        body = text[start:end if end >= 0 else len(text)]
        for timing in re.finditer(r'timing\(\) \{(.*?)\n      \}', body, re.S):
            group = timing.group(1)
            related = re.search(r'related_pin : "([^"]+)"', group)
            kind = re.search(r'timing_type : (\w+)', group)
            for table in re.finditer(r'(\w+)\(\w+\) \{\s*values\((.*?)\);', group, re.S):
                values = [float(value) for value in re.findall(r'-?[\d.]+(?:e-?\d+)?', table.group(2))]
                key = (pin.group(1), related.group(1) if related else "", kind.group(1) if kind else "combinational",
                       table.group(1))
                arcs[key] = values
    if not arcs:
        sys.exit(f"FAIL {path}: no timing arc read")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="model of the released layout")
    parser.add_argument("changed", help="model of the changed layout")
    parser.add_argument("--tolerance", type=float, default=0.5, help="in the model's time unit (ps)")
    args = parser.parse_args()
    old = read_arcs(args.reference)
    new = read_arcs(args.changed)
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    changed = []
    for key in sorted(set(old) & set(new)):
        if len(old[key]) != len(new[key]):
            changed.append((key, old[key][0], new[key][0], float("nan")))
            continue
        largest = max(abs(a - b) for a, b in zip(old[key], new[key]))
        if largest > args.tolerance:
            changed.append((key, old[key][0], new[key][0], largest))
    print(f"{args.changed}: {len(new)} tables, {len(changed)} changed by more than {args.tolerance} ps, "
          f"{len(added)} added, {len(removed)} removed")
    for key, before, after, largest in changed:
        pin, related, kind, table = key
        print(f"  {pin:28s} {related:6s} {kind:16s} {table:18s} first {before:9.2f} -> {after:9.2f}  largest change {largest:6.2f}")
    for key in added:
        print(f"  added   {' '.join(key)}")
    for key in removed:
        print(f"  removed {' '.join(key)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
