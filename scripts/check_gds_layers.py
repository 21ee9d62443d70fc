#!/usr/bin/env python3
"""Check that a GDS holds no shape on the metals and vias that the stack leaves out."""

import argparse
import os
import re
import sys

import klayout.db as db

REMOVED = ["V7", "M8", "V8", "M9", "V9"]
KEPT = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def layer_map(path):
    text = open(path).read()
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        raise SystemExit(f"FAIL no layer map in {path}")
    numbers = {}
    for name, layer, datatype in entries:
        numbers.setdefault(name.split(".")[0], set()).add(int(layer))
    return numbers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--lyt", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/KLayout/asap7.lyt"),
                        help="the kit's KLayout technology, whose layer map names the GDS layers")
    args = parser.parse_args()

    numbers = layer_map(args.lyt)
    missing = [name for name in REMOVED + KEPT if name not in numbers]
    if missing:
        sys.exit(f"FAIL the layer map has no {' '.join(missing)}")
    removed = {layer: name for name in REMOVED for layer in numbers[name]}
    kept = {layer: name for name in KEPT for layer in numbers[name]}

    if not os.path.isfile(args.gds):
        sys.exit(f"FAIL no GDS {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"FAIL cannot read {args.gds}: {error}")
    tops = layout.top_cells()
    if not tops:
        sys.exit(f"FAIL {args.gds} has no top cell")

    # shapes by layer over every cell, placed or not
    counts = {}
    examples = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for cell in layout.each_cell():
            shapes = cell.shapes(index).size()
            if shapes:
                counts[info.layer] = counts.get(info.layer, 0) + shapes
                examples.setdefault(info.layer, (cell.name, f"{info.layer}/{info.datatype}"))

    others = f" and {len(tops) - 1} more" if len(tops) > 1 else ""
    print(f"GDS {args.gds}, top cell {tops[0].name}{others}")
    print(f"{'layer':<6} {'GDS':>5} {'shapes':>10}  cell")
    faults = []
    for layer, name in sorted(kept.items()) + sorted(removed.items()):
        shapes = counts.get(layer, 0)
        cell = examples[layer][0] if layer in examples else ""
        print(f"{name:<6} {layer:>5} {shapes:>10}  {cell}")
        if layer in removed and shapes:
            faults.append(f"{shapes} shapes on {name} (GDS layer {examples[layer][1]}), such as in cell {cell}")
    if not any(counts.get(layer, 0) for layer in kept):
        faults.append("no shape on M1 to M7, so this is not a layout of the block")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS no shape on {' '.join(REMOVED)}")


if __name__ == "__main__":
    main()
