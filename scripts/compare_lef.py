#!/usr/bin/env python3
"""Compare the footprint and pins of two LEF abstracts of one block."""
import argparse
import re
import sys


def read_abstract(path):
    size = None
    pins = {}
    current = None
    layer = None
    in_port = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and current is None:
            size = (words[1], words[3])
        elif words[0] == "PIN":
            current = words[1]
            pins[current] = {"direction": None, "use": None, "shapes": []}
        elif current is not None and words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
        elif current is not None and words[0] == "DIRECTION":
            pins[current]["direction"] = words[1]
        elif current is not None and words[0] == "USE":
            pins[current]["use"] = words[1]
        elif current is not None and words[0] == "PORT":
            in_port = True
        elif current is not None and words[0] == "LAYER":
            layer = words[1]
        elif current is not None and words[0] == "RECT" and in_port:
            pins[current]["shapes"].append((layer, tuple(re.sub(";", "", word) for word in words[1:5])))
    if size is None or not pins:
        sys.exit(f"FAIL {path}: no SIZE or no PIN read")
    for pin in pins.values():
        pin["shapes"].sort()
    return size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF of the released layout")
    parser.add_argument("changed", help="LEF of the changed layout")
    args = parser.parse_args()
    size, pins = read_abstract(args.reference)
    new_size, new_pins = read_abstract(args.changed)
    faults = []
    if size != new_size:
        faults.append(f"size {new_size[0]} by {new_size[1]}, released {size[0]} by {size[1]}")
    for name in sorted(set(pins) | set(new_pins)):
        if name not in new_pins:
            faults.append(f"{name}: missing")
        elif name not in pins:
            faults.append(f"{name}: not in the released abstract")
        elif pins[name] != new_pins[name]:
            faults.append(f"{name}: {new_pins[name]}, released {pins[name]}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"PASS footprint {size[0]} by {size[1]} and {len(pins)} pins equal the released abstract's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
