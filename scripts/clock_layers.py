#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

REPEATER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
# net attributes that carry no wiring, each followed by its values up to the next '+'
ATTRIBUTES = ("USE", "SOURCE", "WEIGHT", "PATTERN", "PROPERTY", "ESTCAP", "ORIGINAL", "FIXEDBUMP",
              "FREQUENCY", "SHIELDNET")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class DefError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# layers, vias and cell sizes
class Lef:
    def __init__(self, paths):
        self.routing = []
        self.layer_type = {}
        self.via_layers = {}
        self.size = {}
        self.block = set()
        for path in paths:
            self.read(path)
        if not self.routing:
            raise DefError("no routing layers in the LEF files")

    def read(self, path):
        lines = Path(path).read_text().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split("#")[0].split()
            index += 1
            # a block opens on a line without ';', unlike a property definition
            if ";" in words:
                continue
            if len(words) >= 2 and words[0] == "LAYER":
                name = words[1]
                while index < len(lines):
                    inner = lines[index].split("#")[0].split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner and inner[0] == "TYPE" and name not in self.layer_type:
                        self.layer_type[name] = inner[1]
                        if inner[1] == "ROUTING":
                            self.routing.append(name)
            elif len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers = []
                while index < len(lines):
                    inner = lines[index].split("#")[0].split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner and inner[0] == "LAYER":
                        layers.append(inner[1])
                self.via_layers[name] = layers
            elif len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                while index < len(lines):
                    inner = lines[index].split("#")[0].split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner and inner[0] == "SIZE":
                        self.size[name] = (float(inner[1]), float(inner[3]))
                    elif inner[:2] == ["CLASS", "BLOCK"]:
                        self.block.add(name)

    def level(self, layer):
        if layer not in self.routing:
            raise DefError(f"{layer} is not a routing layer")
        return self.routing.index(layer)


class Design:
    def __init__(self, path, lef):
        self.lef = lef
        self.units = None
        self.components = {}
        self.pins = {}
        self.connections = {}
        self.wiring = {}
        self.via_layers = dict(lef.via_layers)
        self.read(path)

    def statements(self, handle):
        text = []
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("END "):
                if text:
                    raise DefError(f"statement without ';' before {stripped}")
                return
            if not stripped:
                continue
            text.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(text)
                text = []
        raise DefError("section does not end")

    def read(self, path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                elif words[0] == "VIAS":
                    for statement in self.statements(handle):
                        self.read_via(statement)
                elif words[0] == "COMPONENTS":
                    for statement in self.statements(handle):
                        self.read_component(statement)
                elif words[0] == "PINS":
                    for statement in self.statements(handle):
                        self.read_pin(statement)
                elif words[0] == "NETS":
                    for statement in self.statements(handle):
                        self.read_net(statement)
        if self.units is None:
            raise DefError(f"{path} has no UNITS")
        if not self.connections:
            raise DefError(f"{path} has no NETS")

    def read_via(self, statement):
        words = statement.split()
        name = words[1]
        layers = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers += words[index + 1:index + 4]
            elif word in ("RECT", "POLYGON") and index > 0 and words[index - 1] == "+":
                layers.append(words[index + 1])
        self.via_layers[name] = layers

    def read_component(self, statement):
        words = statement.split()
        name, master = unescape(words[1]), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        self.components[name] = (master, place)

    def read_pin(self, statement):
        words = statement.split()
        name = unescape(words[1])
        net = None
        shapes = []
        place = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                net = unescape(words[index + 1])
            elif word == "LAYER":
                numbers = [int(value) for value in words[index + 2:index + 11] if re.match(r"^-?\d+$", value)]
                shapes.append((words[index + 1], numbers[:4]))
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 1
        self.pins[name] = (net, shapes, place)

    def read_net(self, statement):
        split = statement.find(" + ")
        head = statement[:split] if split >= 0 else statement.rstrip(";")
        tail = statement[split + 1:] if split >= 0 else ""
        if head.count("(") != head.count(")"):
            raise DefError(f"cannot read the connections of: {statement[:120]}")
        words = head.split()
        name = unescape(words[1])
        pins = []
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            owner, pin = match.group(1), match.group(2)
            if owner == "PIN":
                pins.append(("PIN", unescape(pin)))
            elif owner != "*":
                pins.append((unescape(owner), unescape(pin)))
        self.connections[name] = pins
        if tail:
            self.wiring[name] = tail

    def instance_box(self, name):
        master, place = self.components[name]
        if place is None or master not in self.lef.size:
            return None
        x, y, orient = place
        width, height = (round(value * self.units) for value in self.lef.size[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def pin_box(self, name):
        net, shapes, place = self.pins[name]
        if place is None or not shapes:
            return None
        x, y, orient = place
        boxes = []
        for layer, numbers in shapes:
            if len(numbers) < 4:
                continue
            corners = [transform(numbers[0], numbers[1], orient), transform(numbers[2], numbers[3], orient)]
            xs = [x + corner[0] for corner in corners]
            ys = [y + corner[1] for corner in corners]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
        if not boxes:
            return None
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


def transform(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


# wire segments of one net: (layer, x1, y1, x2, y2), and its via count
def wire_segments(net, tail, design):
    words = tail.replace(";", " ").split()
    segments = []
    vias = 0
    rule = None
    index = 0
    while index < len(words):
        word = words[index]
        if word != "+":
            raise DefError(f"net {net}: '{word}' where a '+' should be")
        keyword = words[index + 1]
        index += 2
        if keyword == "NONDEFAULTRULE":
            rule = words[index]
            index += 1
        elif keyword in WIRING:
            if keyword == "NOSHIELD":
                raise DefError(f"net {net}: NOSHIELD wiring is not read")
            index, found, count = read_wiring(net, words, index, design)
            segments += found
            vias += count
        elif keyword in ATTRIBUTES:
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise DefError(f"net {net}: attribute {keyword} is not read")
    return segments, vias, rule


def read_wiring(net, words, index, design):
    segments = []
    vias = 0
    layer = None
    point = None

    def coordinate(value, previous):
        if value == "*":
            if previous is None:
                raise DefError(f"net {net}: '*' with no point before it")
            return previous
        return int(value)

    def read_point(at):
        if words[at] != "(":
            raise DefError(f"net {net}: expected '(' at '{words[at]}'")
        x = coordinate(words[at + 1], point[0] if point else None)
        y = coordinate(words[at + 2], point[1] if point else None)
        end = at + 3
        if words[end] != ")":
            end += 1
        if words[end] != ")":
            raise DefError(f"net {net}: a point with more than three values")
        return (x, y), end + 1

    first = True
    while index < len(words) and words[index] != "+":
        word = words[index]
        if first or word == "NEW":
            if word == "NEW":
                index += 1
            layer = words[index]
            design.lef.level(layer)
            index += 1
            point = None
            first = False
            while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                index += 1 if words[index] == "TAPER" else 2
            point, index = read_point(index)
            continue
        if word == "(":
            new, index = read_point(index)
            if new != point:
                segments.append((layer, point[0], point[1], new[0], new[1]))
            point = new
        elif word == "MASK":
            index += 2
        elif word == "RECT":
            index += 7
        elif word == "VIRTUAL":
            point, index = read_point(index + 1)
        else:
            if word not in design.via_layers:
                raise DefError(f"net {net}: unknown via or keyword '{word}'")
            routing = [name for name in design.via_layers[word] if design.lef.layer_type.get(name) == "ROUTING"]
            if layer not in routing or len(routing) != 2:
                raise DefError(f"net {net}: via {word} does not join {layer} to another layer")
            layer = routing[1] if routing[0] == layer else routing[0]
            vias += 1
            index += 1
            if index < len(words) and words[index] in ORIENTATIONS:
                index += 1
    return index, segments, vias


# clock nets from a port through repeaters and clock gates, and their loads
def clock_network(design, port):
    if port not in design.pins or design.pins[port][0] is None:
        raise DefError(f"no clock port {port}")
    pin_net = {}
    for net, pins in design.connections.items():
        for owner, pin in pins:
            if owner != "PIN":
                pin_net[(owner, pin)] = net
    nets = {}
    pending = [design.pins[port][0]]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        if net not in design.connections:
            raise DefError(f"clock net {net} is not in NETS")
        sinks = 0
        for owner, pin in design.connections[net]:
            if owner == "PIN":
                continue
            master = design.components[owner][0]
            if REPEATER.match(master):
                if pin == "A" and (owner, "Y") in pin_net:
                    pending.append(pin_net[(owner, "Y")])
                elif pin not in ("A", "Y"):
                    raise DefError(f"clock net {net} reaches pin {pin} of {master} {owner}")
            elif CLOCK_GATE.match(master):
                if pin == "CLK" and (owner, "GCLK") in pin_net:
                    pending.append(pin_net[(owner, "GCLK")])
                elif pin not in ("CLK", "GCLK"):
                    raise DefError(f"clock net {net} reaches pin {pin} of {master} {owner}")
            elif REGISTER.match(master) and pin == "CLK":
                sinks += 1
            elif master in design.lef.block:
                sinks += 1
            else:
                raise DefError(f"clock net {net} reaches pin {pin} of {master} {owner}")
        nets[net] = sinks
    return nets


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def main():
    parser = argparse.ArgumentParser(description="Routed length of each clock net by layer, with trunk and leaf layer rules.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--clock", action="append", default=[], help="clock port, once a clock")
    parser.add_argument("--trunk-min", default="M6", help="lowest layer of a trunk wire")
    parser.add_argument("--leaf-max", default="M5", help="highest layer of a leaf wire")
    parser.add_argument("--access-margin", type=float, default=0.5,
                        help="um around a connected cell or port within which a low trunk wire is pin access")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    clocks = args.clock or ["core_clk", "pclk"]

    started = time.time()
    try:
        for path in [args.def_file] + args.lef:
            if not Path(path).is_file():
                raise DefError(f"{path} does not exist")
        lef = Lef(args.lef)
        design = Design(args.def_file, lef)
        trunk_min = lef.level(args.trunk_min)
        leaf_max = lef.level(args.leaf_max)
        owner = {}
        networks = {}
        for clock in clocks:
            networks[clock] = clock_network(design, clock)
            for net in networks[clock]:
                if net in owner:
                    raise DefError(f"net {net} is on the networks of {owner[net]} and {clock}")
                owner[net] = clock

        rows = []
        problems = []
        margin = round(args.access_margin * design.units)
        for clock in clocks:
            for net, sinks in sorted(networks[clock].items()):
                kind = "leaf" if sinks else "trunk"
                segments, vias, rule = wire_segments(net, design.wiring.get(net, ""), design)
                lengths = {}
                access = 0
                wrong = []
                boxes = []
                if kind == "trunk":
                    for member, pin in design.connections[net]:
                        box = design.pin_box(pin) if member == "PIN" else design.instance_box(member)
                        if box is not None:
                            boxes.append(grown(box, margin))
                for layer, x1, y1, x2, y2 in segments:
                    length = abs(x2 - x1) + abs(y2 - y1)
                    lengths[layer] = lengths.get(layer, 0) + length
                    level = lef.level(layer)
                    if kind == "trunk" and level < trunk_min:
                        if any(inside(box, x1, y1) and inside(box, x2, y2) for box in boxes):
                            access += length
                        else:
                            wrong.append((layer, x1, y1, x2, y2))
                    elif kind == "leaf" and level > leaf_max:
                        wrong.append((layer, x1, y1, x2, y2))
                if not segments and not vias:
                    problems.append(f"{clock} {kind} net {net} has no routing")
                for layer, x1, y1, x2, y2 in wrong[:3]:
                    problems.append(f"{clock} {kind} net {net}: {(abs(x2 - x1) + abs(y2 - y1)) / design.units:.3f} um "
                                    f"on {layer} from ({x1 / design.units:.3f}, {y1 / design.units:.3f}) "
                                    f"to ({x2 / design.units:.3f}, {y2 / design.units:.3f})")
                if len(wrong) > 3:
                    problems.append(f"{clock} {kind} net {net}: {len(wrong) - 3} more such wires")
                rows.append((clock, kind, net, rule or "-", sinks, lengths, access, vias, len(wrong)))
    except DefError as error:
        print(f"clock_layers: error: {error}", file=sys.stderr)
        sys.exit(1)

    layers = lef.routing[:lef.level("M9") + 1] if "M9" in lef.routing else lef.routing
    units = design.units
    lines = [
        f"clock layers of {args.def_file}",
        "",
        f"Lengths are in um, the sum of the wire segments between successive points of a net's routing on one layer.",
        f"Vias and patches (RECT) are not wire segments. Trunk nets reach no register or macro clock pin and",
        f"must stay on {args.trunk_min} and above, except for pin access: a segment below {args.trunk_min} that lies",
        f"within {args.access_margin} um of a cell or port on the net, counted under access. Leaf nets drive",
        f"register or macro clock pins and must stay on {args.leaf_max} and below. A clock net without routing fails.",
        "",
    ]
    header = ["clock", "kind", "net", "rule", "sinks"] + layers + ["total", "access", "vias", "wrong"]
    table = [header]
    totals = {}
    for clock, kind, net, rule, sinks, lengths, access, vias, wrong in rows:
        values = [f"{lengths.get(layer, 0) / units:.1f}" for layer in layers]
        table.append([clock, kind, net, rule, str(sinks)] + values +
                     [f"{sum(lengths.values()) / units:.1f}", f"{access / units:.1f}", str(vias), str(wrong)])
        summary = totals.setdefault((clock, kind), {"nets": 0, "sinks": 0, "lengths": {}, "access": 0, "vias": 0})
        summary["nets"] += 1
        summary["sinks"] += sinks
        summary["access"] += access
        summary["vias"] += vias
        for layer, length in lengths.items():
            summary["lengths"][layer] = summary["lengths"].get(layer, 0) + length

    summary_table = [["clock", "kind", "nets", "sinks"] + layers + ["total", "access", "vias"]]
    for (clock, kind), summary in sorted(totals.items()):
        summary_table.append([clock, kind, str(summary["nets"]), str(summary["sinks"])] +
                             [f"{summary['lengths'].get(layer, 0) / units:.1f}" for layer in layers] +
                             [f"{sum(summary['lengths'].values()) / units:.1f}", f"{summary['access'] / units:.1f}",
                              str(summary["vias"])])

    def render(rows):
        widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
        return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]

    lines += render(summary_table) + [""]
    if problems:
        lines += [f"FAIL: {len(problems)} problems"] + problems + [""]
    else:
        lines += ["PASS", ""]
    lines += render(table)
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")

    for line in render(summary_table):
        print(line)
    for problem in problems[:20]:
        print(f"clock_layers: {problem}")
    if len(problems) > 20:
        print(f"clock_layers: {len(problems) - 20} more problems in {out}")
    verdict = "FAIL" if problems else "PASS"
    print(f"clock_layers: {verdict}, {len(rows)} clock nets, table in {out} ({time.time() - started:.0f} s)")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
