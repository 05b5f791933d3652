#!/usr/bin/env python3
"""Swap the AND2 behind a net for an OR2 in a flat netlist, through buffers."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()\s]+(?:\s*\[\d+\])?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--net", required=True, help="net whose driver cone holds the AND2")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()

    # driver of each net
    drivers = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        if "Y" in pins:
            drivers[pins["Y"]] = (match, pins)

    # back through buffers to the first gate
    net = args.net
    buffers = 0
    while True:
        if net not in drivers:
            sys.exit(f"swap_enable_gate: FAIL, no cell drives {net}")
        match, pins = drivers[net]
        cell = match.group(1)
        if re.match(r"(BUF|HB)", cell):
            net = pins["A"]
            buffers += 1
            continue
        break

    if not cell.startswith("AND2"):
        sys.exit(f"swap_enable_gate: FAIL, {net} behind {args.net} is driven by {cell}, not an AND2")

    start = match.start(1)
    swapped = text[:start] + "OR2" + text[start + len("AND2"):]
    with open(args.out, "w") as handle:
        handle.write(swapped)
    print(f"swap_enable_gate: AND2 {match.group(2)} driving {net} ({buffers} buffers before {args.net}) swapped for OR2")


if __name__ == "__main__":
    main()
