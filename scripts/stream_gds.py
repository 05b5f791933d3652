#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology.technology_from_xml(open(args.tech).read())
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False

    # cells come from their own layouts, never from LEF views
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

    for gds in args.gds:
        layout.read(gds)

    # every cell that the top uses must have a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            if allowed is None or not allowed.fullmatch(cell.name):
                empty.append(cell.name)
    if empty:
        sys.exit(f"stream_gds: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

    # the top and what it calls, without the libraries' other cells
    out = db.Layout()
    out.dbu = layout.dbu
    out_top = out.create_cell(args.top)
    out_top.copy_tree(top)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    out.write(args.out, save)
    print(f"stream_gds: {args.out}, {len(top.called_cells())} cells")


if __name__ == "__main__":
    main()
