#!/usr/bin/env python3
"""Nets of a routed DEF whose pins or wires differ from those of its base."""

import argparse
import re
import sys


def read_nets(path):
    nets = {}
    section = None
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                if name:
                    nets[name] = "".join(text)
                section = None
                name = None
                continue
            if section:
                stripped = line.strip()
                if stripped.startswith("- "):
                    if name:
                        nets[name] = "".join(text)
                    name = stripped.split()[1]
                    text = [line]
                else:
                    text.append(line)
    if not nets:
        sys.exit(f"def_compare: no NETS section in {path}")
    return nets


def units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"def_compare: no UNITS DISTANCE MICRONS in {path}")


# routed length of a net: each path of its wiring is a layer and a list of
# points, where * repeats the coordinate before it
def length(text, scale):
    total = 0
    for path in re.split(r"\b(?:ROUTED|NEW)\b", wires(text))[1:]:
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path.split("RECT")[0]):
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total / scale


def pins(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def wires(text):
    at = text.find("+ ROUTED")
    return text[at:] if at >= 0 else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = read_nets(args.base)
    changed = read_nets(args.changed)
    added = sorted(set(changed) - set(base))
    removed = sorted(set(base) - set(changed))
    common = sorted(set(base) & set(changed))
    connected = [name for name in common if pins(base[name]) != pins(changed[name])]
    rerouted = [name for name in common if name not in connected and wires(base[name]) != wires(changed[name])]
    unrouted = [name for name in added + connected if not wires(changed[name])]

    with open(args.out, "w") as report:
        report.write(f"base {args.base}\nchanged {args.changed}\n")
        report.write(f"nets: {len(base)} in the base, {len(changed)} in the change\n")
        report.write(f"new nets ({len(added)}): {' '.join(added)}\n")
        report.write(f"nets removed ({len(removed)}): {' '.join(removed)}\n")
        report.write(f"nets whose pins changed ({len(connected)}): {' '.join(connected)}\n")
        report.write(f"nets routed again with the same pins ({len(rerouted)}): {' '.join(rerouted)}\n")
        report.write(f"nets routed again in all: {len(added) + len(connected) + len(rerouted)}\n")
        scale = units(args.changed)
        report.write("routed length of each new net (um):\n")
        for name in sorted(added, key=lambda name: -length(changed[name], scale)):
            report.write(f"  {name} {length(changed[name], scale):.1f}\n")
    print(open(args.out).read(), end="")
    if removed or unrouted:
        print(f"def_compare: FAIL {len(removed)} nets removed, {len(unrouted)} changed nets without wires",
              file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
