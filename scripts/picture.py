#!/usr/bin/env python3
"""Draw a routed DEF as a small PNG: outline, macros, cell density, spare clusters, macro clock gates and the clock wires on M6 and M7."""

import argparse
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_layers import DefError, Design, Lef, wire_segments  # noqa: E402

FILL = ("FILLER", "DECAP", "TAPCELL")
TILE = 4.0
DENSITY_CLASSES = [0.15, 0.3, 0.45, 0.6, 10.0]
DENSITY_COLOURS = [0xeef2f5, 0xdfe7ee, 0xcbd9e4, 0xb4c8d8, 0x9bb5ca]
MACRO_COLOURS = [0x5b6b7f, 0x8c6d4f, 0x4f7f6b]
TRUNK_COLOURS = {"M6": 0xe66100, "M7": 0x7b2cbf}
SPARE_COLOUR = 0x1b9e4b
# a cluster is about 5 um long, so it is drawn as a larger square to show
SPARE_MARK = 4.0
SPARE = re.compile(r"spare_(\d+)_")
GATE_COLOUR = 0xd7263d
GATE_MARK = 4.0
BACKGROUND = 0xffffff
CORE_COLOUR = 0xfafafa
LINE_COLOUR = 0x2b2b2b
CLOCK = re.compile(r"\+\s*USE\s+CLOCK\b")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


# design name, die area and blockages on top of the clock layer reader
class RoutedDesign(Design):
    def read(self, path):
        self.name = "design"
        self.die = []
        self.blockages = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["DESIGN"] and len(words) > 1:
                    self.name = words[1]
                elif words[:1] == ["DIEAREA"]:
                    self.die = [(int(x), int(y)) for x, y in POINT.findall(line)]
                elif words[:1] == ["BLOCKAGES"]:
                    for statement in self.statements(handle):
                        hard = not re.search(r"\+\s*(SOFT|PARTIAL)\b", statement)
                        kind = "placement" if statement.split()[1] == "PLACEMENT" else "routing"
                        for rect in RECT.findall(statement):
                            self.blockages.append((kind, hard, tuple(int(value) for value in rect)))
                elif words[:1] == ["NETS"]:
                    break
        if len(self.die) < 2:
            raise DefError("no DIEAREA")
        super().read(path)


def collect(design, wire_width):
    units = design.units
    found = {}

    # outline less the hard placement blockages
    if len(design.die) == 2:
        die = db.Region(db.Box(*design.die[0], *design.die[1]))
    else:
        die = db.Region(db.Polygon([db.Point(x, y) for x, y in design.die]))
    cut = db.Region()
    for kind, hard, rect in design.blockages:
        if kind == "placement" and hard:
            cut.insert(db.Box(*rect))
    found["die"] = die.bbox()
    found["notch"] = (cut & die).bbox()
    found["outline"] = die - cut

    # macros and cell area per tile
    missing = set()
    macros = {}
    spares = {}
    tile = round(TILE * units)
    area = {}
    for name, (master, _) in design.components.items():
        if master not in design.lef.size:
            missing.add(master)
            continue
        box = design.instance_box(name)
        if box is None or master.startswith(FILL):
            continue
        if master in design.lef.block:
            macros.setdefault(master, []).append(box)
            continue
        spare = SPARE.match(name)
        if spare:
            spares.setdefault(spare.group(1), []).append(box)
        key = ((box[0] + box[2]) // 2 // tile, (box[1] + box[3]) // 2 // tile)
        area[key] = area.get(key, 0) + (box[2] - box[0]) * (box[3] - box[1])
    if missing:
        raise DefError(f"no LEF for {len(missing)} masters, such as {sorted(missing)[:3]}")
    if not macros:
        raise DefError("no placed macros (LEF CLASS BLOCK)")
    if len(macros) > len(MACRO_COLOURS):
        raise DefError(f"{len(macros)} macro masters, colours for {len(MACRO_COLOURS)}")
    found["macros"] = macros

    # clock gates whose output is a macro clock pin
    gates = set()
    for pins in design.connections.values():
        drivers = [owner for owner, pin in pins if pin == "GCLK" and design.components[owner][0].startswith("ICG")]
        if drivers and any(owner != "PIN" and design.components[owner][0] in design.lef.block for owner, _ in pins):
            gates.update(drivers)
    mark = round(GATE_MARK * units / 2)
    found["gates"] = []
    for name in sorted(gates):
        box = design.instance_box(name)
        x = (box[0] + box[2]) // 2
        y = (box[1] + box[3]) // 2
        found["gates"].append(db.Box(x - mark, y - mark, x + mark, y + mark))

    mark = round(SPARE_MARK * units / 2)
    found["spares"] = []
    for boxes in spares.values():
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) // 2
        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) // 2
        found["spares"].append(db.Box(x - mark, y - mark, x + mark, y + mark))

    tiles = [db.Region() for _ in DENSITY_CLASSES]
    for (column, row), covered in area.items():
        share = covered / tile ** 2
        level = next(index for index, limit in enumerate(DENSITY_CLASSES) if share < limit)
        tiles[level].insert(db.Box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile))
    found["tiles"] = [region & found["outline"] for region in tiles]

    # clock wires on the trunk layers
    half = round(wire_width * units / 2)
    wires = {name: [] for name in TRUNK_COLOURS}
    lengths = {name: 0 for name in TRUNK_COLOURS}
    nets = {name: set() for name in TRUNK_COLOURS}
    for net, tail in design.wiring.items():
        if not CLOCK.search(tail):
            continue
        segments, _, _ = wire_segments(net, tail, design)
        for name, xa, ya, xb, yb in segments:
            if name not in TRUNK_COLOURS:
                continue
            wires[name].append(db.Box(min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half))
            lengths[name] += abs(xb - xa) + abs(yb - ya)
            nets[name].add(net)
    for name in TRUNK_COLOURS:
        if not wires[name]:
            raise DefError(f"no clock wire (USE CLOCK net) on {name}")
    found["wires"] = wires
    found["lengths"] = {name: length / units for name, length in lengths.items()}
    found["nets"] = {name: len(members) for name, members in nets.items()}
    return found


def draw(design, found, out, width, height, wire_width):
    units = design.units
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell(design.name)
    layers = {}

    def shapes(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0)
        return top.shapes(layers[name])

    # layout
    shapes("core").insert(found["outline"])
    for level, region in enumerate(found["tiles"]):
        shapes(f"density{level}").insert(region)
    for master, boxes in sorted(found["macros"].items()):
        for box in boxes:
            shapes(master).insert(db.Box(*box))
    for name, boxes in found["wires"].items():
        for box in boxes:
            shapes(name).insert(box)
    for box in found["spares"]:
        shapes("spares").insert(box)
    for box in found["gates"]:
        shapes("gates").insert(box)
    shapes("outline").insert(found["outline"])

    # legend in the notch, or at the top right of a die without one
    die = found["die"].to_dtype(layout.dbu)
    corner = found["notch"].to_dtype(layout.dbu) if not found["notch"].empty() else die
    left = corner.left + 8.0
    y = corner.top - 12.0
    shapes("text").insert(db.DText(f"{design.name} routed, {die.width():.2f} x {die.height():.2f} um",
                                   db.DTrans(db.DVector(left, y))))
    y -= 4.0
    entries = [(name, f"clock {name}  {found['lengths'][name]:,.0f} um, {found['nets'][name]} nets")
               for name in TRUNK_COLOURS]
    entries += [(master, f"{master} ({len(boxes)})") for master, boxes in sorted(found["macros"].items())]
    if found["spares"]:
        entries.append(("spares", f"spare clusters ({len(found['spares'])})"))
    if found["gates"]:
        entries.append(("gates", f"macro clock gates ({len(found['gates'])})"))
    entries.append(("density", f"cell density, {TILE:g} um tiles"))
    for key, label in entries:
        y -= 9.0
        if key in TRUNK_COLOURS:
            shapes(key).insert(db.DBox(left, y + 2.0, left + 12.0, y + 2.0 + wire_width))
        elif key == "density":
            for level in range(len(DENSITY_CLASSES)):
                shapes(f"density{level}").insert(db.DBox(left + level * 2.4, y, left + (level + 1) * 2.4, y + 5.0))
        else:
            shapes(key).insert(db.DBox(left, y, left + 12.0, y + 5.0))
        shapes("text").insert(db.DText(label, db.DTrans(db.DVector(left + 16.0, y))))

    # render
    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-font-size", "0")
    view.set_config("text-color", f"#{LINE_COLOUR:06x}")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def style(name, fill, frame=None, pattern=0, line=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = fill if frame is None else frame
        properties.dither_pattern = pattern
        properties.width = line
        view.insert_layer(view.end_layers(), properties)

    style("core", CORE_COLOUR)
    for level, colour in enumerate(DENSITY_COLOURS):
        style(f"density{level}", colour)
    for master, colour in zip(sorted(found["macros"]), MACRO_COLOURS):
        style(master, colour, frame=LINE_COLOUR)
    for name, colour in TRUNK_COLOURS.items():
        style(name, colour)
    if found["spares"]:
        style("spares", SPARE_COLOUR, frame=LINE_COLOUR)
    if found["gates"]:
        style("gates", GATE_COLOUR, frame=LINE_COLOUR)
    style("outline", LINE_COLOUR, pattern=1, line=2)
    # text takes the text colour; its layer takes the background so that
    # the origin mark of each text does not show
    style("text", BACKGROUND)
    margin = 3.0
    view.zoom_box(db.DBox(die.left - margin, die.bottom - margin, die.right + margin, die.top + margin))
    view.save_image_with_options(out, width, height, 0, 2, 0, db.DBox(), False)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--height", type=int, default=450)
    parser.add_argument("--wire-width", type=float, default=1.0, help="um, drawn width of a clock wire")
    args = parser.parse_args()

    started = time.time()
    try:
        for path in [args.def_file] + args.lef:
            if not os.path.isfile(path):
                raise DefError(f"{path} does not exist")
        design = RoutedDesign(args.def_file, Lef(args.lef))
        found = collect(design, args.wire_width)
    except DefError as error:
        sys.exit(f"picture: error: {args.def_file}: {error}")
    except (ValueError, IndexError) as error:
        sys.exit(f"picture: error: {args.def_file}: cannot read ({error})")
    draw(design, found, args.out, args.width, args.height, args.wire_width)

    trunk = ", ".join(f"{name} {found['lengths'][name]:.0f} um on {found['nets'][name]} nets" for name in TRUNK_COLOURS)
    macros = sum(len(boxes) for boxes in found["macros"].values())
    print(f"picture: {args.out}, {args.width} x {args.height} px, {macros} macros, clock wires {trunk} "
          f"({time.time() - started:.0f} s)")


if __name__ == "__main__":
    main()
