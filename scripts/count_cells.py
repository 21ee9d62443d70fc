#!/usr/bin/env python3
"""Count the cells of a flat gate-level netlist by kind and threshold voltage."""

import argparse
import json
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# kinds by cell name, first match wins
KINDS = [
    ("macro", re.compile(r"^fakeram")),
    ("flop", re.compile(r"^(DFF|SDF)")),
    ("latch", re.compile(r"^(DHL|DLL)")),
    ("clock_gate", re.compile(r"^ICG")),
    ("buffer", re.compile(r"^(BUF|HB\d)")),
    ("tie", re.compile(r"^TIE")),
    ("physical", re.compile(r"^(TAPCELL|FILLER|DECAP)")),
]

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
CELL_AREA = re.compile(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.eE+-]+)")


def kind_of(cell):
    for kind, pattern in KINDS:
        if pattern.search(cell):
            return kind
    return "logic"


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[match.group(1)] if match else None


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = open
        if path.endswith(".gz"):
            import gzip
            opener = gzip.open
        with opener(path, "rt") as handle:
            for name, area in CELL_AREA.findall(handle.read()):
                areas.setdefault(name, float(area))
    return areas


def count(netlist):
    cells = {}
    modules = 0
    with open(netlist) as handle:
        for line in handle:
            if line.lstrip().startswith("module "):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    if modules != 1:
        sys.exit(f"count_cells: {netlist} holds {modules} modules; a flat netlist holds one")
    if not cells:
        sys.exit(f"count_cells: no cell found in {netlist}")
    return cells


def summary(cells, areas):
    totals = {kind: 0 for kind, _ in KINDS}
    totals["logic"] = 0
    vts = {}
    area = 0.0
    missing = set()
    for cell, number in cells.items():
        totals[kind_of(cell)] += number
        vt = vt_of(cell)
        if vt:
            vts[vt] = vts.get(vt, 0) + number
        if areas:
            if cell in areas:
                area += areas[cell] * number
            else:
                missing.add(cell)
    if missing:
        sys.exit(f"count_cells: no area for {', '.join(sorted(missing))}")
    standard = sum(vts.values())
    result = {
        "total": sum(cells.values()),
        "standard_cells": standard,
        # sign-off counts logic without buffers and ties
        "logic": standard - totals["buffer"] - totals["tie"] - totals["physical"],
        "flops": totals["flop"],
        "latches": totals["latch"],
        "clock_gates": totals["clock_gate"],
        "buffers": totals["buffer"],
        "ties": totals["tie"],
        "macros": totals["macro"],
        "slvt_share": vts.get("SLVT", 0) / standard if standard else 0.0,
        "vt": vts,
    }
    if areas:
        result["area_um2"] = round(area, 3)
        result["macro_area_um2"] = round(sum(areas[c] * n for c, n in cells.items() if kind_of(c) == "macro"), 3)
        result["cell_area_um2"] = round(result["area_um2"] - result["macro_area_um2"], 3)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files that give the cell areas")
    parser.add_argument("--max-slvt-share", type=float, help="fail when SLVT cells exceed this share of standard cells")
    parser.add_argument("--json", help="also write the figures to this file")
    args = parser.parse_args()

    result = summary(count(args.netlist), read_areas(args.liberty))
    for key, value in result.items():
        if key == "vt":
            value = ", ".join(f"{vt} {number}" for vt, number in sorted(value.items()))
        elif key == "slvt_share":
            value = f"{value:.3f}"
        print(f"{key:16s} {value}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=2)
    if args.max_slvt_share is not None and result["slvt_share"] > args.max_slvt_share:
        print(f"count_cells: SLVT share {result['slvt_share']:.3f} is above {args.max_slvt_share}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
