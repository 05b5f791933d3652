#!/usr/bin/env python3
"""Read the hand-off GDS back with KLayout and check its top cell."""

import argparse
import re
import sys

import klayout.db as db


def die_area(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                x0, y0, x1, y1 = (float(value) / units for value in re.findall(r"-?\d+", line))
                return x0, y0, x1, y1
    raise ValueError(f"no die area in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die area")
    parser.add_argument("--top", default="rxb")
    parser.add_argument("--empty", nargs="*", default=[], help="cells that must be present and empty")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"view_read_gds: top cells {tops}, expected only {args.top}", file=sys.stderr)
        return 1
    top = layout.top_cell()
    box = top.dbbox()
    x0, y0, x1, y1 = die_area(args.def_file)
    tolerance = 0.5
    if (abs(box.left - x0) > tolerance or abs(box.bottom - y0) > tolerance
            or abs(box.right - x1) > tolerance or abs(box.top - y1) > tolerance):
        print(f"view_read_gds: top cell spans {box}, the die is ({x0},{y0};{x1},{y1})", file=sys.stderr)
        return 1
    instances = sum(1 for _ in top.each_inst())
    for name in args.empty:
        cell = layout.cell(name)
        if cell is None:
            print(f"view_read_gds: no cell {name}", file=sys.stderr)
            return 1
        if not cell.is_empty():
            print(f"view_read_gds: cell {name} is not empty", file=sys.stderr)
            return 1
    layers = len(layout.layer_indexes())
    print(f"views: GDS top cell {args.top}, {layout.cells()} cells, {instances} instances in the top, "
          f"{layers} layers, {box.width():.3f} x {box.height():.3f} um, empty as expected: "
          f"{', '.join(args.empty) or 'none named'}")
    print("views: GDS read back")
    return 0


if __name__ == "__main__":
    sys.exit(main())
