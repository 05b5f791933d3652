#!/usr/bin/env python3
"""List the spare cells of a routed DEF for metal-only ECO work."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="spares that an ECO connected: name, cell, what it does, a line each")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if components is None or nets is None:
        print("spare list: no COMPONENTS or NETS section", file=sys.stderr)
        return 1

    spares = {}
    for statement in components.group(1).split(";"):
        match = re.match(r"\s*-\s+(spare_\S+)\s+(\S+).*?\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            spares[name] = [master, int(x) / units, int(y) / units, orient, []]

    for statement in nets.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        net = match.group(1).replace("\\", "")
        for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
            if comp in spares:
                spares[comp][4].append(f"{pin}={net}")

    def order(name):
        parts = re.fullmatch(r"spare_(\d+)_(?:tie|(\d+)_\w+)", name)
        if parts is None:
            return (sys.maxsize, -1, name)
        return (int(parts.group(1)), int(parts.group(2) or -1), name)

    clusters = {order(name)[0] for name in spares}
    unplaced = sorted(set(re.findall(r"^\s*-\s+(spare_\S+)\s", components.group(1), re.M)) - set(spares))
    if not spares or unplaced or sys.maxsize in clusters:
        print(f"spare list: {len(spares)} placed spare cells, unplaced or misnamed {unplaced[:3]}", file=sys.stderr)
        return 1

    used = {}
    if args.used:
        with open(args.used) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                fields = line.split(None, 2)
                if len(fields) < 3 or fields[0] not in spares or spares[fields[0]][0] != fields[1]:
                    print(f"spare list: {args.used}:{number} is not a spare of the design with its cell and use: "
                          f"{line.strip()!r}", file=sys.stderr)
                    return 1
                used[fields[0]] = " ".join(fields[2].split())

    with open(args.out, "w") as out:
        out.write("# spare cells: name, cell, lower left corner (um), orientation, pins and their nets\n")
        if args.used:
            out.write("# a spare that the ECO connected ends with 'used:' and what it does\n")
        for name in sorted(spares, key=order):
            master, x, y, orient, pins = spares[name]
            mark = f" used: {used[name]}" if name in used else ""
            out.write(f"{name} {master} {x:.3f} {y:.3f} {orient} {' '.join(sorted(pins))}{mark}\n")
    counted = f", {len(used)} used by the ECO" if args.used else ""
    print(f"spare list: {len(spares)} cells in {len(clusters)} clusters{counted}, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
