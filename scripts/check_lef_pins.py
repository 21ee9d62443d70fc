#!/usr/bin/env python3
"""Hold the block's LEF abstract to the routed netlist's ports and the pin sides of the floorplan."""

import argparse
import re
import sys
from collections import defaultdict

from check_floorplan import PORT_SIDES

SIDE_LAYERS = {"west": "M4", "east": "M4", "south": "M5", "north": "M5"}
CLOCK_PORTS = {"clk", "pclk"}
SUPPLY_LAYER = "M7"
BLOCKED_LAYERS = [f"M{index}" for index in range(1, 8)]
TOLERANCE = 0.001


def read_lef(path, macro):
    """Size, pins {name: {direction, use, shapes [(layer, box)]}} and obstructions {layer: [box]}."""
    size = None
    pins = {}
    obstructions = defaultdict(list)
    inside = False
    pin = None
    in_obs = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
        elif words[0] == "SIZE" and pin is None and not in_obs:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "DIRECTION" and pin is not None:
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(word) for word in words[1:5] if re.fullmatch(r"-?[\d.]+", word))
            if pin is not None:
                pins[pin]["shapes"].append((layer, box))
            elif in_obs:
                obstructions[layer].append(box)
        elif words[0] == "END":
            if pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif in_obs and len(words) == 1:
                in_obs = False
    if size is None:
        raise SystemExit(f"check_lef_pins: no macro {macro} in {path}")
    return size, pins, obstructions


def read_ports(path, top):
    """Port bits of the module's header and body declarations: {bit: direction}."""
    text = open(path).read()
    start = re.search(rf"^\s*module\s+{top}\b", text, re.M)
    if not start:
        raise SystemExit(f"check_lef_pins: no module {top} in {path}")
    body = text[start.end():text.find("endmodule", start.end())]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction = match.group(1).upper()
        for name in match.group(5).split(","):
            name = name.strip().lstrip("\\")
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def side_of(box, size):
    """The outline edge that a pin shape touches, or None."""
    width, height = size
    touching = []
    if abs(box[0]) < TOLERANCE:
        touching.append("west")
    if abs(box[2] - width) < TOLERANCE:
        touching.append("east")
    if abs(box[1]) < TOLERANCE:
        touching.append("south")
    if abs(box[3] - height) < TOLERANCE:
        touching.append("north")
    return touching[0] if len(touching) == 1 else None


def expected_side(name):
    base = re.sub(r"\[\d+\]$", "", name)
    return next((side for pattern, side in PORT_SIDES if re.fullmatch(pattern, base)), None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--netlist", required=True, help="routed netlist whose ports the abstract must have")
    parser.add_argument("--top", default="pagosa_l1d")
    parser.add_argument("--list", help="write port, direction, side and layer of every pin here")
    args = parser.parse_args()

    size, pins, obstructions = read_lef(args.lef, args.top)
    ports = read_ports(args.netlist, args.top)
    faults = []
    listing = []
    counted = defaultdict(int)

    # signal pins
    for name, direction in sorted(ports.items()):
        pin = pins.get(name)
        if pin is None:
            faults.append(f"{name}: no pin in the abstract")
            continue
        if pin["direction"] != direction:
            faults.append(f"{name}: direction {pin['direction']}, the netlist has {direction}")
        use = "CLOCK" if name in CLOCK_PORTS else "SIGNAL"
        if pin["use"] != use:
            faults.append(f"{name}: use {pin['use']}, not {use}")
        if len(pin["shapes"]) != 1:
            faults.append(f"{name}: {len(pin['shapes'])} shapes")
        if not pin["shapes"]:
            continue
        layer, box = pin["shapes"][0]
        side = side_of(box, size)
        wanted = expected_side(name)
        listing.append(f"{name} {direction.lower()} {side} {layer} {box[0]:.3f} {box[1]:.3f}")
        if wanted is None:
            faults.append(f"{name}: the interface gives it no side")
        elif side != wanted:
            faults.append(f"{name}: on the {side} edge, the interface puts it on the {wanted}")
        elif layer != SIDE_LAYERS[wanted]:
            faults.append(f"{name}: on {layer}, {wanted} pins are on {SIDE_LAYERS[wanted]}")
        else:
            counted[(side, layer)] += 1
    supplies = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name in sorted(set(pins) - set(ports) - supplies):
        faults.append(f"{name}: pin in the abstract but no port of the netlist")

    # supply pins on the top straps
    for use in ("POWER", "GROUND"):
        names = [name for name in supplies if pins[name]["use"] == use]
        if not names:
            faults.append(f"no {use.lower()} pin")
        for name in names:
            shapes = pins[name]["shapes"]
            layers = sorted({layer for layer, _ in shapes})
            tall = [box for layer, box in shapes if box[3] - box[1] > 0.9 * size[1]]
            listing.append(f"{name} {use.lower()} straps {len(shapes)} {','.join(layers)}")
            if layers != [SUPPLY_LAYER] or len(tall) != len(shapes):
                faults.append(f"{name}: {len(shapes)} shapes on {','.join(layers)}, "
                              f"{len(tall)} of them straps over 90% of the height")
            print(f"supply {name} ({use.lower()}): {len(shapes)} straps on {','.join(layers)}")

    # obstructions over the whole outline
    for layer in BLOCKED_LAYERS:
        covered = any(box[0] <= TOLERANCE and box[1] <= TOLERANCE and box[2] >= size[0] - TOLERANCE
                      and box[3] >= size[1] - TOLERANCE for box in obstructions.get(layer, []))
        if not covered:
            faults.append(f"{layer}: no obstruction over the whole outline")
    print(f"outline {size[0]:.3f} x {size[1]:.3f} um, obstructions on "
          f"{','.join(layer for layer in BLOCKED_LAYERS if layer in obstructions)}")

    summary = ", ".join(f"{side} {layer} {count}" for (side, layer), count in sorted(counted.items()))
    print(f"ports {len(ports)}, pins {len(pins) - len(supplies)}; on the right side and layer: {summary}")
    if args.list:
        with open(args.list, "w") as out:
            out.write("\n".join(listing) + "\n")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("PASS every port has one pin of its use on the side and layer of the floorplan, supplies on the straps, "
          "obstructions on " + ",".join(BLOCKED_LAYERS))


if __name__ == "__main__":
    main()
