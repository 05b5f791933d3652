#!/usr/bin/env python3
"""Copy a flat routed netlist with the clock tree's clock-gate copies merged
back into the gates they were copied from, for an equivalence proof.

The clock tree stage copies a clock gate for each cluster of its registers
(cells named GATE_copy_N, output nets GATE_copy_N_gclk). A copy is merged
only when it is a clock gate like its original and each of its inputs (CLK,
ENA, SE) comes, through buffers and inverters, from the same net as the
original's with the same number of inversions;
its registers are then moved to the original's output and the copy is
dropped. Any copy that fails this, or has no original, stops the script with
exit 1, so the proof never rests on a merge that was not shown to hold.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
GATE_INPUTS = ("CLK", "ENA", "SE")


def fail(message):
    print(f"merge_gate_copies: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def name_of(token):
    return token.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--gate", default=r"ICG\w*", help="regular expression of the clock-gate cells")
    parser.add_argument("--buffer", default=r"BUF\w*|HB\w*", help="regular expression of the buffer cells")
    parser.add_argument("--inverter", default=r"(?:CK)?INV\w*", help="regular expression of the inverter cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    header = re.search(r"^module\s+%s\s*\(" % re.escape(args.top), text, re.M)
    if header is None:
        fail(f"no module {args.top} in {args.netlist}")
    end = text.find("endmodule", header.end())
    if end < 0:
        fail(f"module {args.top} has no end")

    gate = re.compile(args.gate + r"$")
    buffer = re.compile(args.buffer + r"$")
    inverter = re.compile(args.inverter + r"$")
    instances = {}
    driver = {}
    for match in INSTANCE.finditer(text, header.end(), end):
        cell, name = match.group(1), name_of(match.group(2))
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: name_of(net) for pin, net in CONNECTION.findall(match.group(3))}
        instances[name] = (cell, pins, match.start(), match.end())
        if (buffer.match(cell) or inverter.match(cell)) and "Y" in pins and "A" in pins:
            driver[pins["Y"]] = (pins["A"], bool(inverter.match(cell)))

    def source(net):
        # the net at the head of a chain of buffers and inverters, and
        # whether the chain inverts
        seen = set()
        inverted = False
        while net in driver and net not in seen:
            seen.add(net)
            net, flips = driver[net]
            inverted ^= flips
        return net, inverted

    copies = sorted(name for name, (cell, _, _, _) in instances.items() if re.search(r"_copy_\d+$", name))
    if not copies:
        fail("no clock-gate copies found")
    rename = {}
    drop = []
    for copy in copies:
        cell, pins, start, stop = instances[copy]
        original = re.sub(r"_copy_\d+$", "", copy)
        if original not in instances:
            fail(f"{copy} has no original {original}")
        original_cell, original_pins, _, _ = instances[original]
        if not (gate.match(cell) and gate.match(original_cell)):
            fail(f"{copy} ({cell}) or {original} ({original_cell}) is not a clock gate")
        for pin in GATE_INPUTS:
            if pin not in pins or pin not in original_pins:
                fail(f"{copy} or {original} has no {pin} connection")
            if source(pins[pin]) != source(original_pins[pin]):
                fail(f"{copy}.{pin} comes from {source(pins[pin])}, {original}.{pin} from {source(original_pins[pin])}")
        if "GCLK" not in pins or "GCLK" not in original_pins:
            fail(f"{copy} or {original} has no GCLK connection")
        rename[pins["GCLK"]] = original_pins["GCLK"]
        drop.append((start, stop))

    def escape(net):
        return net + " " if net.startswith("\\") else net

    def reconnect(match):
        pin, net = match.group(1), name_of(match.group(2))
        if net in rename:
            return f".{pin}({escape(rename[net])})"
        return match.group(0)

    pieces = []
    last = header.end()
    for start, stop in sorted(drop):
        pieces.append(CONNECTION.sub(reconnect, text[last:start]))
        last = stop
    pieces.append(CONNECTION.sub(reconnect, text[last:end]))
    with open(args.out, "w") as handle:
        handle.write(text[:header.end()] + "".join(pieces) + text[end:])
    print(f"merge_gate_copies: {len(drop)} clock-gate copies merged into their originals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
