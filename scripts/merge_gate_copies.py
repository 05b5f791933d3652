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

Where a timing repair has rebuilt the enable or test enable of a copy on cells
of its own, the two nets are instead proved equal as Boolean functions. Both
cones are expanded through combinational cells, with functions read from the
Liberty files given as --lib, down to the nets that both cones contain, or to
registers, macros, ports and constants. The functions are then compared over
every assignment of those leaf nets. A cell missing from the libraries, a cone
deeper than --max-depth or wider than --max-leaves, or a single differing
assignment fails the copy. CLK is always held to the buffer and inverter trace.
"""

import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
GATE_INPUTS = ("CLK", "ENA", "SE")
PROVABLE_INPUTS = ("ENA", "SE")
LIBERTY = re.compile(
    r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)|\b(?:pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)'
    r'|\bdirection\s*:\s*"?(\w+)"?\s*;|\bfunction\s*:\s*"([^"]*)"'
    r'|\b(ff|latch|ff_bank|latch_bank|statetable|memory|clock_gating_integrated_cell)\b')
FUNCTION_TOKEN = re.compile(r"[A-Za-z_][\w\[\]]*|[01!'()*&+|^]")
CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}


def fail(message):
    print(f"merge_gate_copies: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def name_of(token):
    return token.strip()


def read_liberty(paths):
    # per cell: whether it holds state, and the function of each output pin
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in LIBERTY.finditer(text):
            name, pin_name, direction, function, state = match.groups()
            if name:
                cell = cells[name] = {"state": False, "outputs": set(), "functions": {}}
                pin = None
            elif cell is None:
                continue
            elif pin_name:
                pin = pin_name
            elif direction and pin:
                if direction == "output":
                    cell["outputs"].add(pin)
            elif function is not None and pin:
                cell["functions"][pin] = function
            elif state:
                cell["state"] = True
    if not cells:
        fail(f"no cells in {' '.join(paths)}")
    return {name: {"state": cell["state"], "outputs": {pin: cell["functions"].get(pin) for pin in cell["outputs"]}}
            for name, cell in cells.items()}


def parse_function(text, where):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"cannot read function \"{text}\" of {where}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            fail(f"function \"{text}\" of {where} ends early")
        position += 1
        return tokens[position - 1]

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = differ()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, differ())
        return node

    def differ():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        token = take()
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = either()
            if take() != ")":
                fail(f"unbalanced function \"{text}\" of {where}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            fail(f"unexpected {token} in function \"{text}\" of {where}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if position != len(tokens):
        fail(f"cannot read function \"{text}\" of {where}")
    return tree


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return mask ^ evaluate(node[1], values, mask)
    left, right = evaluate(node[1], values, mask), evaluate(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def pins_of(function):
    if function[0] == "pin":
        return {function[1]}
    if function[0] == "const":
        return set()
    return set().union(*(pins_of(part) for part in function[1:]))


class Cones:
    """Drivers of every net of the module, for proving two nets equal."""

    def __init__(self, cells, instances, inputs, max_depth, max_leaves):
        self.max_depth, self.max_leaves = max_depth, max_leaves
        self.driver = {}
        self.unknown = {}
        self.functions = {}
        for name, (cell, pins, _, _, _) in instances.items():
            library = cells.get(cell)
            if library is None:
                for net in pins.values():
                    self.unknown.setdefault(net, (name, cell))
                continue
            for pin, function in library["outputs"].items():
                if pin not in pins:
                    continue
                if library["state"] or function is None:
                    self.driver[pins[pin]] = ("leaf", f"{cell} {name}")
                else:
                    key = (cell, pin)
                    if key not in self.functions:
                        self.functions[key] = parse_function(function, f"{cell}.{pin}")
                    self.driver[pins[pin]] = ("cell", name, cell, pin, pins)
        # bus connections of registers and macros are not read pin by pin
        for name, (cell, pins, _, _, body) in instances.items():
            library = cells.get(cell)
            if library and (library["state"] or None in library["outputs"].values()):
                for token in re.findall(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?", re.sub(r"\.\w+\s*\(", "(", body)):
                    if name_of(token) not in self.unknown:
                        self.driver.setdefault(name_of(token), ("leaf", f"{cell} {name}"))
        for net in inputs:
            self.driver.setdefault(net, ("leaf", "input port"))

    def step(self, net):
        if net in CONSTANTS:
            return ("const", CONSTANTS[net])
        found = self.driver.get(net)
        if found is None:
            if net in self.unknown:
                fail(f"net {net} meets {self.unknown[net][0]}, whose cell {self.unknown[net][1]} is in no --lib")
            fail(f"net {net} has no driver")
        if found[0] == "cell":
            _, name, cell, pin, pins = found
            function = self.functions[(cell, pin)]
            for input_pin in pins_of(function):
                if input_pin not in pins:
                    fail(f"{name} ({cell}) has no {input_pin} connection")
        return found

    def cone(self, root):
        depth = {root: 0}
        queue = [root]
        for net in queue:
            found = self.step(net)
            if found[0] != "cell" or depth[net] >= self.max_depth:
                continue
            _, _, cell, pin, pins = found
            for input_pin in sorted(pins_of(self.functions[(cell, pin)])):
                above = pins[input_pin]
                if above not in depth:
                    depth[above] = depth[net] + 1
                    queue.append(above)
        return depth

    def prove(self, first, second):
        """Number of leaves and cells over which the two nets are equal."""
        first_cone, second_cone = self.cone(first), self.cone(second)
        shared = first_cone.keys() & second_cone.keys()
        leaves, gates = [], {}

        def walk(net):
            if net in gates:
                return
            found = self.step(net)
            if found[0] == "const":
                gates[net] = found
            elif found[0] == "leaf" or net in shared:
                gates[net] = ("leaf", len(leaves))
                leaves.append(net)
            elif min(first_cone.get(net, self.max_depth), second_cone.get(net, self.max_depth)) >= self.max_depth:
                fail(f"cone of {first} and {second} not closed within {self.max_depth} cells, at {net}")
            else:
                _, name, cell, pin, pins = found
                function = self.functions[(cell, pin)]
                gates[net] = ("cell", function, pins)
                for input_pin in sorted(pins_of(function)):
                    walk(pins[input_pin])

        walk(first)
        walk(second)
        if len(leaves) > self.max_leaves:
            fail(f"cones of {first} and {second} have {len(leaves)} leaves, more than {self.max_leaves}")
        size = 1 << len(leaves)
        mask = (1 << size) - 1
        tables = {}

        def table(net):
            if net not in tables:
                kind = gates[net]
                if kind[0] == "const":
                    tables[net] = mask if kind[1] else 0
                elif kind[0] == "leaf":
                    block = 1 << kind[1]
                    half = ((1 << block) - 1) << block
                    tables[net] = half * (mask // ((1 << 2 * block) - 1))
                else:
                    _, function, pins = kind
                    values = {pin: table(pins[pin]) for pin in pins_of(function)}
                    tables[net] = evaluate(function, values, mask)
            return tables[net]

        difference = table(first) ^ table(second)
        if difference:
            row = (difference & -difference).bit_length() - 1
            case = ", ".join(f"{leaf}={row >> index & 1}" for index, leaf in enumerate(leaves))
            fail(f"{first} and {second} differ at {case}")
        return len(leaves), sum(1 for kind in gates.values() if kind[0] == "cell")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--gate", default=r"ICG\w*", help="regular expression of the clock-gate cells")
    parser.add_argument("--buffer", default=r"BUF\w*|HB\w*", help="regular expression of the buffer cells")
    parser.add_argument("--inverter", default=r"(?:CK)?INV\w*", help="regular expression of the inverter cells")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file of the cells, once a file")
    parser.add_argument("--max-depth", type=int, default=16, help="cells from a pin to the leaves of its cone")
    parser.add_argument("--max-leaves", type=int, default=20, help="leaves of both cones together")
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
        instances[name] = (cell, pins, match.start(), match.end(), match.group(3))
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

    inputs = set()
    for width, names in re.findall(r"^\s*input\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                   text[header.end():end], re.M):
        bounds = [int(bound) for bound in re.findall(r"\d+", width)]
        for port in (name_of(port) for port in names.split(",")):
            if bounds:
                low, high = min(bounds), max(bounds)
                inputs.update(f"{port}[{bit}]" for bit in range(low, high + 1))
            else:
                inputs.add(port)
    cones = None
    proven = {}

    copies = sorted(name for name, (cell, _, _, _, _) in instances.items() if re.search(r"_copy_\d+$", name))
    if not copies:
        fail("no clock-gate copies found")
    rename = {}
    drop = []
    for copy in copies:
        cell, pins, start, stop, _ = instances[copy]
        original = re.sub(r"_copy_\d+$", "", copy)
        if original not in instances:
            fail(f"{copy} has no original {original}")
        original_cell, original_pins, _, _, _ = instances[original]
        if not (gate.match(cell) and gate.match(original_cell)):
            fail(f"{copy} ({cell}) or {original} ({original_cell}) is not a clock gate")
        for pin in GATE_INPUTS:
            if pin not in pins or pin not in original_pins:
                fail(f"{copy} or {original} has no {pin} connection")
            if source(pins[pin]) == source(original_pins[pin]):
                continue
            mismatch = f"{copy}.{pin} comes from {source(pins[pin])}, {original}.{pin} from {source(original_pins[pin])}"
            if pin not in PROVABLE_INPUTS:
                fail(mismatch)
            if not args.lib:
                fail(f"{mismatch}, and no --lib to prove them equal")
            if cones is None:
                cones = Cones(read_liberty(args.lib), instances, inputs, args.max_depth, args.max_leaves)
            key = (pins[pin], original_pins[pin])
            if key not in proven:
                print(f"merge_gate_copies: {mismatch}, proving equal")
                proven[key] = cones.prove(*key)
                print(f"merge_gate_copies: {key[0]} equals {key[1]} over {proven[key][0]} leaves "
                      f"and {proven[key][1]} cells")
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
    print(f"merge_gate_copies: {len(drop)} clock-gate copies merged into their originals, "
          f"{len(proven)} enable pairs of them proved equal as functions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
