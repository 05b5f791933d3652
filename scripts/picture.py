#!/usr/bin/env python3
"""Draw a placed DEF of the RXB fabric as a small PNG: cell density, macros, pins and notch."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import box_of, read_def, read_lefs  # noqa: E402

TILE = 4.0
DENSITY_CLASSES = [0.2, 0.4, 0.6, 0.8, 10.0]
DENSITY_COLOURS = [0x1b2a49, 0x2e6f95, 0x4fb286, 0xe3c567, 0xd1495b]
MACRO_COLOUR = 0x9aa5b1
NOTCH_COLOUR = 0x555555
PIN_COLOUR = 0xff00ff
OUTLINE_COLOUR = 0xffffff


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    macros, _ = read_lefs(args.lef)
    design = read_def(args.def_file)
    x0, y0, x1, y1 = design["die"]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rxb")
    density_layers = [layout.layer(10 + index, 0) for index in range(len(DENSITY_CLASSES))]
    macro_layer = layout.layer(1, 0)
    notch_layer = layout.layer(2, 0)
    pin_layer = layout.layer(3, 0)
    outline_layer = layout.layer(4, 0)

    def box(rect):
        return db.DBox(*rect)

    # cell density in tiles
    columns = int((x1 - x0) / TILE) + 1
    rows = int((y1 - y0) / TILE) + 1
    area = [[0.0] * columns for _ in range(rows)]
    for master, place in design["components"].values():
        if place is None or master not in macros:
            continue
        width, height = macros[master]["size"]
        rect = box_of(place, (width, height))
        if master.startswith("fake"):
            top.shapes(macro_layer).insert(box(rect))
            continue
        column = int(((rect[0] + rect[2]) / 2 - x0) / TILE)
        row = int(((rect[1] + rect[3]) / 2 - y0) / TILE)
        area[min(row, rows - 1)][min(column, columns - 1)] += width * height
    for row in range(rows):
        for column in range(columns):
            share = area[row][column] / (TILE * TILE)
            if share <= 0:
                continue
            level = next(index for index, limit in enumerate(DENSITY_CLASSES) if share < limit)
            tile = (x0 + column * TILE, y0 + row * TILE, x0 + (column + 1) * TILE, y0 + (row + 1) * TILE)
            top.shapes(density_layers[level]).insert(box(tile))

    # notch, pins and outline
    for kind, layer, soft, rect in design["blockages"]:
        if kind == "placement" and not soft:
            top.shapes(notch_layer).insert(box(rect))
    for pin in design["pins"].values():
        if "place" not in pin:
            continue
        x, y, _ = pin["place"]
        top.shapes(pin_layer).insert(db.DBox(x - 0.4, y - 0.4, x + 0.4, y + 0.4))
    top.shapes(outline_layer).insert(db.DBox(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()

    def style(layer, colour, pattern=0, frame=None):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = frame if frame is not None else colour
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    view.clear_layers()
    for layer, colour in zip(density_layers, DENSITY_COLOURS):
        style(layer, colour)
    style(macro_layer, MACRO_COLOUR, frame=0xffffff)
    style(notch_layer, NOTCH_COLOUR, pattern=5)
    style(pin_layer, PIN_COLOUR)
    style(outline_layer, OUTLINE_COLOUR, pattern=1)
    view.zoom_box(db.DBox(x0 - 2, y0 - 2, x1 + 2, y1 + 2))
    height = int(args.width * (y1 - y0 + 4) / (x1 - x0 + 4))
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out}, {args.width} x {height} px, tiles of {TILE} um")


if __name__ == "__main__":
    main()
