#!/usr/bin/env python3
"""Compare two layouts of one top cell layer by layer."""

import argparse
import re
import sys

import klayout.db as db


def load(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"gds_compare: {path} has no cell {top}")
    return layout, cell


# the stream writes each via of the routing as a placement of a cell named
# VIA_*, so vias are compared as placements and charged to the via cell's
# layers, and every other placement is a library cell that must not move
def placements(layout, cell):
    cells = {}
    vias = {}
    for inst in cell.each_inst():
        name = layout.cell(inst.cell_index).name
        key = (name, str(inst.trans), inst.na, inst.nb)
        found = vias if name.startswith("VIA_") else cells
        found[key] = found.get(key, 0) + 1
    return cells, vias


def via_layers(layout, name):
    cell = layout.cell(name)
    return {(layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}


def own_shapes(layout, cell):
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.shapes(index))
        texts = sorted(str(text) for text in cell.shapes(index).each(db.Shapes.STexts))
        if not region.is_empty() or texts:
            regions[(info.layer, info.datatype)] = (region, texts)
    return regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyp", help="KLayout layer properties, for the layers' names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = {}
    if args.lyp:
        text = open(args.lyp).read()
        for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
            match = re.match(r"(\d+)/(\d+)", source)
            fields = name.split()
            if match and len(fields) >= 4:
                names[(int(match.group(1)), int(match.group(2)))] = " ".join(fields[3:])
        if not names:
            sys.exit(f"gds_compare: no layer names in {args.lyp}")

    base_layout, base_cell = load(args.base, args.top)
    new_layout, new_cell = load(args.changed, args.top)
    if base_layout.dbu != new_layout.dbu:
        sys.exit("gds_compare: the two layouts have different database units")

    base_places, base_vias = placements(base_layout, base_cell)
    new_places, new_vias = placements(new_layout, new_cell)
    differing = [key for key in base_places.keys() | new_places.keys()
                 if base_places.get(key) != new_places.get(key)]
    via_added = {}
    via_removed = {}
    for key in base_vias.keys() | new_vias.keys():
        difference = new_vias.get(key, 0) - base_vias.get(key, 0)
        layout = new_layout if difference > 0 else base_layout
        for layer in via_layers(layout, key[0]) if difference else ():
            tally = via_added if difference > 0 else via_removed
            tally[layer] = tally.get(layer, 0) + abs(difference)

    # cells below the top are the library's and are compared by name only
    base_cells = {base_layout.cell(index).name for index in base_cell.each_child_cell()}
    new_cells = {new_layout.cell(index).name for index in new_cell.each_child_cell()}

    base_shapes = own_shapes(base_layout, base_cell)
    new_shapes = own_shapes(new_layout, new_cell)
    lines = []
    changed = []
    for layer in sorted(base_shapes.keys() | new_shapes.keys() | via_added.keys() | via_removed.keys()):
        label = names.get(layer, f"{layer[0]}/{layer[1]}")
        old_region, old_texts = base_shapes.get(layer, (db.Region(), []))
        new_region, new_texts = new_shapes.get(layer, (db.Region(), []))
        added = (new_region - old_region).area() * base_layout.dbu ** 2
        removed = (old_region - new_region).area() * base_layout.dbu ** 2
        texts = old_texts != new_texts
        vias = via_added.get(layer, 0) + via_removed.get(layer, 0)
        state = "changed" if added > 0 or removed > 0 or texts or vias else "same"
        if state == "changed":
            changed.append(label)
        lines.append(f"{label:12s} {layer[0]:3d}/{layer[1]:<3d} {state:8s} wires added {added:9.4f} um2, "
                     f"removed {removed:9.4f} um2; via cells added {via_added.get(layer, 0):4d}, "
                     f"removed {via_removed.get(layer, 0):4d}" + ("; texts differ" if texts else ""))

    with open(args.out, "w") as report:
        report.write(f"base {args.base}\nchanged {args.changed}\n")
        report.write(f"cell placements: {sum(base_places.values())} in the base, {sum(new_places.values())} "
                     f"in the change, {len(differing)} differ\n")
        report.write(f"cells below the top: {len(base_cells ^ new_cells)} differ by name\n")
        report.write("wires and vias of the top cell by layer:\n")
        report.write("\n".join(lines) + "\n")
        report.write(f"layers changed: {' '.join(changed) if changed else 'none'}\n")
    print(open(args.out).read(), end="")
    if differing or base_cells ^ new_cells:
        print("gds_compare: FAIL placements or cells differ", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
