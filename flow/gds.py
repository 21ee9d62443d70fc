#!/usr/bin/env python3
"""Merge the routed DEF with the cell layouts of the kit into one GDS."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lyt", required=True, help="trimmed technology with its LEF files")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts of the kit")
    parser.add_argument("--abstract", default="fakeram.*",
                        help="cells that have no layout and stay empty (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("output")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options

    # routing, pins and vias from the DEF; cells as their LEF outlines
    layout = db.Layout()
    layout.read(args.design, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.design} has no cell {args.top}")

    # The LEF views of the cells are emptied, so that only the layouts of the
    # kit fill them; via cells and the abstract macros keep nothing else.
    abstract = re.compile(args.abstract)
    library = db.Layout()
    for path in args.gds:
        library.read(path)
    kit_cells = {cell.name for cell in library.each_cell()}
    for cell in layout.each_cell():
        if cell.name in kit_cells or abstract.fullmatch(cell.name):
            cell.clear_shapes()

    for path in args.gds:
        layout.read(path)

    # cells of the kit's files that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or abstract.fullmatch(cell.name):
            continue
        if cell.bbox().empty():
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    layout.write(args.output)
    print(f"gds: wrote {args.output} with {layout.cells()} cells")


if __name__ == "__main__":
    main()
