#!/usr/bin/env python3
"""Cut a block abstract's obstructions back to the block's L outline.

The notch is the placement blockage of the routed DEF. Every obstruction
rectangle of the abstract is clipped to the die minus the notch, so the
notch stays free on every layer for the neighbour placed there.
"""

import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")


def read_def(path):
    units = die = notch = None
    in_blockages = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise ValueError(f"{path}: the die area is not one rectangle: {line.strip()}")
                die = numbers
            elif words[:1] == ["BLOCKAGES"]:
                in_blockages = True
            elif in_blockages and words[:2] == ["END", "BLOCKAGES"]:
                break
            elif in_blockages and words[:2] == ["-", "PLACEMENT"]:
                if notch is not None:
                    raise ValueError(f"{path}: more than one placement blockage")
                notch = [float(word) for word in re.findall(r"-?\d+", line)]
    if units is None or die is None or notch is None or len(notch) != 4:
        raise ValueError(f"{path}: no units, die area or placement blockage")
    return [value / units for value in die], [value / units for value in notch]


# rectangle minus the notch, as at most two rectangles. the notch holds the
# die's top right corner, so it is taken to reach past the die there
def clip(rect, notch):
    x0, y0, x1, y1 = rect
    nx0, ny0 = notch[:2]
    if x1 <= nx0 or y1 <= ny0:
        return [rect]
    pieces = []
    if x0 < nx0:
        pieces.append((x0, y0, nx0, y1))
    if y0 < ny0:
        pieces.append((max(x0, nx0), y0, x1, ny0))
    return pieces


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract from write_abstract_lef")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the notch's placement blockage")
    parser.add_argument("--out", required=True)
    parser.add_argument("--notch-out", help="file for the notch's corners in um, for the read-back")
    args = parser.parse_args()

    die, notch = read_def(args.def_file)
    if notch[2] != die[2] or notch[3] != die[3]:
        print(f"lef_outline: the notch {notch} is not at the top right of the die {die}", file=sys.stderr)
        return 1

    lines = open(args.lef).read().splitlines()
    out = []
    in_obs = False
    clipped = kept = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        match = RECT.match(line) if in_obs else None
        if match:
            indent = match.group(1)
            rect = tuple(float(value) for value in match.groups()[1:])
            pieces = clip(rect, notch)
            if pieces != [rect]:
                clipped += 1
            kept += len(pieces)
            out.extend(f"{indent}RECT  {' '.join(number(value) for value in piece)} ;" for piece in pieces)
        else:
            if in_obs and stripped.startswith(("POLYGON", "RECT")):
                print(f"lef_outline: unread obstruction line: {stripped}", file=sys.stderr)
                return 1
            out.append(line)
    if clipped == 0:
        print("lef_outline: no obstruction reached the notch, so the abstract may not be the expected one",
              file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    if args.notch_out:
        with open(args.notch_out, "w") as handle:
            handle.write(" ".join(number(value) for value in notch) + "\n")
    print(f"lef_outline: notch {' '.join(number(value) for value in notch)} um; "
          f"{clipped} obstructions clipped, {kept} rectangles written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
