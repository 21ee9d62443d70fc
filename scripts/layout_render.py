#!/usr/bin/env python3
"""PNG of a routed GDS with the supply straps drawn over the signal wiring."""

import argparse

import klayout.db as db
import klayout.lay as lay

# (layer, GDS number, colour); signal wiring is drawn faint
SIGNAL_LAYERS = [
    ("M2", 20, 0xc9dcef),
    ("M3", 30, 0xb9d6b0),
    ("M4", 40, 0xe9d3a8),
    ("M5", 50, 0xd9b8d9),
]

# Straps are the supply nets' shapes (net name in GDS property 1) at least as
# wide as a strap, 0.16 um on M6 and 0.544 um on M7; each rail goes on a layer of its own.
STRAP_LAYERS = [
    ("M6 VDD", 60, "VDD", 0.15, 0x2c7fb8, 160),
    ("M6 VSS", 60, "VSS", 0.15, 0x7fcdbb, 161),
    ("M7 VDD", 70, "VDD", 0.50, 0xd7301f, 170),
    ("M7 VSS", 70, "VSS", 0.50, 0xfc8d59, 171),
]


def add_layer(view, index, source, name, color, pattern):
    props = lay.LayerPropertiesNode()
    props.source = f"{source}@{index + 1}"
    props.name = name
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="part of the die to draw, in um")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, True)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell

    for name, number, net, min_width, color, target in STRAP_LAYERS:
        straps = top.shapes(layout.layer(target, 0))
        for shape in top.shapes(layout.layer(number, 0)).each():
            box = shape.bbox()
            if shape.property(1) == net and min(box.width(), box.height()) * layout.dbu >= min_width:
                straps.insert(shape)

    view.max_hier()
    view.clear_layers()
    for name, number, color in SIGNAL_LAYERS:
        add_layer(view, index, f"{number}/0", name, color, 0)
    for name, number, net, min_width, color, target in STRAP_LAYERS:
        add_layer(view, index, f"{target}/0", name, color, 0)

    box = top.dbbox()
    if args.window:
        box = db.DBox(*args.window)
    height = round(args.width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(args.output, args.width, height)
    print(f"{args.output}: {args.width} x {height} px, {box.width():.1f} x {box.height():.1f} um")


if __name__ == "__main__":
    main()
