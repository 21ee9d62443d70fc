#!/usr/bin/env python3
"""Share of the M6 and M7 routing tracks that the supply straps take."""

import argparse
import re
import sys
from collections import defaultdict

LAYERS = ("M6", "M7")
RAILS = ("VDD", "VSS")
LIMIT = 30.0
PLANNED_PER_RAIL = 15.0


def read_lef(path, layers):
    rules = {}
    layer = None
    words = []
    for line in open(path):
        words_in_line = line.split()
        if len(words_in_line) >= 2 and words_in_line[0] == "LAYER":
            layer = words_in_line[1]
            words = []
            continue
        if layer in layers:
            if words_in_line[:1] == ["END"] and words_in_line[1:2] == [layer]:
                rules[layer] = parse_layer(words)
                layer = None
            else:
                words.extend(line.replace(";", " ; ").split())
    missing = [layer for layer in layers if layer not in rules]
    if missing:
        raise SystemExit(f"FAIL no layer {' '.join(missing)} in {path}")
    return rules


def parse_layer(words):
    rule = {"direction": None, "width": None, "spacing": []}
    for index, word in enumerate(words):
        if word == "DIRECTION":
            rule["direction"] = words[index + 1]
        elif word == "WIDTH" and rule["width"] is None and (index == 0 or words[index - 1] == ";"):
            rule["width"] = float(words[index + 1])
        elif word == "SPACING" and words[index + 2] == ";" and (index == 0 or words[index - 1] == ";"):
            rule["spacing"].append((0.0, float(words[index + 1])))
    # spacing table rows: WIDTH w s, first parallel-run column
    if "SPACINGTABLE" in words:
        start = words.index("SPACINGTABLE")
        end = words.index(";", start)
        table = words[start:end]
        rule["spacing"] = [(float(table[index + 1]), float(table[index + 2]))
                           for index, word in enumerate(table) if word == "WIDTH"]
    if rule["direction"] is None or rule["width"] is None or not rule["spacing"]:
        raise SystemExit("FAIL a strap layer lacks its direction, width or spacing in the LEF")
    return rule


def spacing_for(rule, width):
    return max(spacing for threshold, spacing in rule["spacing"] if width >= threshold)


def read_def(path):
    units = None
    die = None
    tracks = {}
    wires = defaultdict(list)
    net = None
    in_special = False
    statement = []
    for line in open(path):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif line.startswith("TRACKS"):
            words = line.split()
            tracks.setdefault(words[8], []).append((words[1], float(words[2]), int(words[4]), float(words[6])))
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        elif in_special:
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                net = statement[1] if statement[0] == "-" else net
                wires_of_net(statement, net, wires)
                statement = []
    if units is None or die is None:
        raise SystemExit(f"FAIL {path} has no units or die area")
    return units, die, tracks, wires


def wires_of_net(words, net, wires):
    """Straight stripes on the strap layers, as (layer, width, x1, y1, x2, y2)."""
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(words):
            layer = words[index + 1]
            width = float(words[index + 2]) if words[index + 2].lstrip("-").isdigit() else 0.0
            shape = None
            points = []
            cursor = index + 3
            while cursor < len(words) and words[cursor] not in ("NEW", ";", "-"):
                if words[cursor] == "SHAPE":
                    shape = words[cursor + 1]
                    cursor += 2
                    continue
                if words[cursor] == "(":
                    x, y = words[cursor + 1], words[cursor + 2]
                    previous = points[-1] if points else (0.0, 0.0)
                    points.append((previous[0] if x == "*" else float(x),
                                   previous[1] if y == "*" else float(y)))
                    cursor += 4
                    continue
                if words[cursor] == "+" and words[cursor + 1] == "SHAPE":
                    cursor += 1
                    continue
                cursor += 1
            if layer in LAYERS and width > 0 and shape == "STRIPE":
                for start, end in zip(points, points[1:]):
                    wires[net].append((layer, width, *start, *end))
            index = cursor
        else:
            index += 1


def merge(intervals):
    merged = []
    for start, end in sorted(intervals):
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    return merged


def share(blocked, track_count, extent):
    """Peak share over positions along the layer, and share of the track length."""
    events = []
    length = 0.0
    for intervals in blocked.values():
        for start, end in merge(intervals):
            events.append((start, 1))
            events.append((end, -1))
            length += end - start
    count = 0
    peak = 0
    for _, step in sorted(events, key=lambda event: (event[0], event[1])):
        count += step
        peak = max(peak, count)
    return 100.0 * peak / track_count, 100.0 * length / (track_count * extent), peak


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", required=True, help="technology LEF with the strap layers")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest total share of a layer, in percent")
    args = parser.parse_args()

    rules = read_lef(args.lef, LAYERS)
    units, die, tracks, wires = read_def(args.def_file)
    faults = []

    print(f"DEF {args.def_file}")
    print(f"{'layer':<5} {'rail':<5} {'straps':>6} {'width':>6} {'tracks':>6} {'taken':>6} "
          f"{'peak %':>7} {'mean %':>7} {'plan %':>7} {'limit %':>7}")
    for layer in LAYERS:
        rule = rules[layer]
        horizontal = rule["direction"] == "HORIZONTAL"
        axis = "Y" if horizontal else "X"
        grids = [grid for grid in tracks.get(layer, []) if grid[0] == axis]
        if not grids:
            faults.append(f"no {axis} tracks on {layer} in the DEF")
            continue
        positions = sorted({(start + index * step) / units
                            for _, start, count, step in grids for index in range(count)})
        low, high = (die[0] / units, die[2] / units) if horizontal else (die[1] / units, die[3] / units)
        extent = high - low
        pitch = min(grid[3] for grid in grids) / units
        total = defaultdict(list)
        for rail in RAILS:
            straps = [wire for wire in wires.get(rail, []) if wire[0] == layer]
            if not straps:
                faults.append(f"no {rail} straps on {layer}")
                continue
            blocked = defaultdict(list)
            widths = set()
            for _, width, x1, y1, x2, y2 in straps:
                width /= units
                widths.add(width)
                if horizontal:
                    centre, start, end = y1 / units, min(x1, x2) / units, max(x1, x2) / units
                else:
                    centre, start, end = x1 / units, min(y1, y2) / units, max(y1, y2) / units
                # a track is taken when a wire of the least width on it would
                # come closer to the strap than the spacing for the strap's width
                # distances are rounded to 1 nm, so that a track at exactly the
                # spacing, which is legal, is not taken through a rounding error
                reach = round(width / 2 + spacing_for(rule, width) + rule["width"] / 2, 6)
                first = int((centre - reach - positions[0]) / pitch) - 1
                for index in range(max(first, 0), len(positions)):
                    distance = round(positions[index] - centre, 6)
                    if distance >= reach:
                        break
                    if -distance < reach:
                        span = (max(start - width / 2, low), min(end + width / 2, high))
                        blocked[index].append(span)
                        total[index].append(span)
            peak, mean, taken = share(blocked, len(positions), extent)
            print(f"{layer:<5} {rail:<5} {len(straps):>6} {'/'.join(f'{width:g}' for width in sorted(widths)):>6} "
                  f"{len(positions):>6} {taken:>6} {peak:>7.1f} {mean:>7.1f} {PLANNED_PER_RAIL:>7.1f} {'':>7}")
        if total:
            peak, mean, taken = share(total, len(positions), extent)
            print(f"{layer:<5} {'both':<5} {'':>6} {'':>6} {len(positions):>6} {taken:>6} "
                  f"{peak:>7.1f} {mean:>7.1f} {2 * PLANNED_PER_RAIL:>7.1f} {args.limit:>7.1f}")
            if peak > args.limit:
                faults.append(f"{layer} straps take {peak:.1f}% of its tracks, over {args.limit:g}%")

    print("peak: tracks taken at the most crowded position along the layer; mean: share of track length")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS straps within {args.limit:g}% of the M6 and M7 tracks")


if __name__ == "__main__":
    main()
