#!/usr/bin/env python3
"""Hold a placed DEF of the RXB fabric to its floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

# the outline is sized for 46% of the L in routed cells and macros, so the
# placed design must leave room for the clock tree and repair below that
UTILISATION = 0.46
UTILISATION_TOLERANCE = 0.02
NOTCH_WIDTH = 0.40
NOTCH_HEIGHT = 0.45
SHARE_TOLERANCE = 0.01
MACRO_SPACING = 14.0
CHANNEL_RANGE = (28.0, 48.0)
CORE_CLOCK_Y = 50.0
CORE_CLOCK_TOLERANCE = 2.0
M4_PITCH = 0.048
NOTCH_PIN_GAP = 0.1
M4_OFFSET = 0.012
PROCESSORS = 8
# every standard cell lies within about 30 um of a spare cluster
SPARE_DISTANCE = 30.0
# the dispatch registers' fence: twelve rows from the first row over the halo
DISPATCH_BAND = 5.0
RAM = "fakeram7_64x256"
REGFILE = "fakeregfile_128x64"
# each macro clock pin is driven by its own clock gate, which stands beside it
MACRO_CLOCK_PINS = {RAM: ("clk",), REGFILE: ("rclk", "wclk")}
MACRO_GATE_DISTANCE = 5.0
MIRRORED = {"FN", "FS"}
LEFT_PINS = {"N", "FS"}
RIGHT_PINS = {"FN", "S"}


class Failures:
    def __init__(self):
        self.items = []
        self.checked = 0

    def check(self, ok, message):
        self.checked += 1
        if not ok:
            self.items.append(message)
        return ok


def unescape(name):
    return name.replace("\\", "")


def read_config(path):
    values = {}
    with open(path) as config:
        for line in config.read().replace("\\\n", " ").splitlines():
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*)", line)
            if match:
                values[match.group(1)] = match.group(2).strip()
    return values


def read_lefs(paths):
    macros = {}
    layers = []
    for path in paths:
        macro = None
        pin = None
        in_port = False
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "TYPE" and layer and macro is None and words[1] == "ROUTING":
                    layers.append(layer)
                elif words[0] == "MACRO":
                    macro = {"pins": {}, "size": (0.0, 0.0)}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "INPUT", "rects": []}
                    macro["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "PORT":
                    in_port = True
                elif words[0] == "RECT" and in_port and pin is not None:
                    pin["rects"].append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END":
                    if len(words) == 1:
                        in_port = False
                    elif pin is not None and words[1] in macro["pins"]:
                        pin = None
                    elif len(words) == 2 and words[1] in macros:
                        macro = None
    return macros, layers


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": [], "blockages": [], "rows": [], "wires": []}
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             text).groups()]
    design["die"] = [value / units for value in die]

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    for words in statements(text):
        if words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            height = 0.27
            design["rows"].append((x / units, y / units, (x + count * step) / units, y / units + height))

    for words in statements(section("COMPONENTS")):
        if words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5], word)
        design["components"][name] = (master, place)

    for words in statements(section("PINS")):
        if words[0] != "-":
            continue
        pin = {"name": unescape(words[1]), "net": unescape(words[4]), "layers": []}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                coords = [int(value) for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)]
                pin["layers"].append((words[index + 1], [value / units for value in coords[:4]]))
            elif word in ("PLACED", "FIXED", "FIRM"):
                pin["place"] = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
        design["pins"][pin["name"]] = pin

    for words in statements(section("NETS")):
        if words[0] != "-":
            continue
        name = unescape(words[1])
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]))
        design["nets"][name] = [(unescape(comp), unescape(pin)) for comp, pin in connections
                                if not re.fullmatch(r"-?\d+|\*", comp)]
        routed = " ".join(words)
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", routed):
            design["wires"].append((name, layer))

    for words in statements(section("SPECIALNETS")):
        joined = " ".join(words)
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)",
                                               joined):
            coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            xs, ys = [], []
            for x, y in coords:
                xs.append(xs[-1] if x == "*" else int(x))
                ys.append(ys[-1] if y == "*" else int(y))
            half = int(width) / 2
            if min(xs) == max(xs):
                box = (min(xs) - half, min(ys), max(xs) + half, max(ys))
            else:
                box = (min(xs), min(ys) - half, max(xs), max(ys) + half)
            design["special"].append((layer, [value / units for value in box]))

    for words in statements(section("BLOCKAGES")):
        joined = " ".join(words)
        kind = "placement" if "PLACEMENT" in words else "routing"
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        soft = "+ SOFT" in joined or "PARTIAL" in joined
        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", joined):
            design["blockages"].append((kind, layer, soft, [int(value) / units for value in rect]))
    return design


def box_of(place, size):
    x, y, orient, _ = place
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b, margin=1e-6):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def contains(outer, inner, margin=1e-6):
    return outer[0] <= inner[0] + margin and outer[1] <= inner[1] + margin and \
        inner[2] <= outer[2] + margin and inner[3] <= outer[3] + margin


def pin_box(pin):
    x, y, orient = pin["place"]
    rects = []
    for layer, (x0, y0, x1, y1) in pin["layers"]:
        if orient in ("N", "FN", "S", "FS"):
            rects.append((layer, (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))))
        else:
            rects.append((layer, (x + min(y0, y1), y + min(x0, x1), x + max(y0, y1), y + max(x0, x1))))
    return rects


def check_outline(design, failures):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    failures.check(abs(width - 2 * height) < 0.06, f"die {width:.2f} x {height:.2f} um is not 2:1")
    notches = [rect for kind, layer, soft, rect in design["blockages"]
               if kind == "placement" and not soft and abs(rect[2] - x1) < 1e-3 and abs(rect[3] - y1) < 1e-3]
    if not failures.check(len(notches) == 1, f"expected one hard placement blockage at the top right, found {len(notches)}"):
        return None
    notch = notches[0]
    failures.check(abs((x1 - notch[0]) / width - NOTCH_WIDTH) < SHARE_TOLERANCE,
                   f"notch width {(x1 - notch[0]) / width:.3f} of the die, not {NOTCH_WIDTH}")
    failures.check(abs((y1 - notch[1]) / height - NOTCH_HEIGHT) < SHARE_TOLERANCE,
                   f"notch height {(y1 - notch[1]) / height:.3f} of the die, not {NOTCH_HEIGHT}")
    for index in range(1, 10):
        layer = f"M{index}"
        covered = any(kind == "routing" and blocked == layer and contains(rect, notch)
                      for kind, blocked, soft, rect in design["blockages"])
        failures.check(covered, f"no routing obstruction on {layer} over the notch")
    return notch


def check_notch(design, macros, notch, failures):
    inside = [name for name, (master, place) in design["components"].items()
              if place and master in macros and overlaps(box_of(place, macros[master]["size"]), notch)]
    failures.check(not inside, f"{len(inside)} cells or macros in the notch, such as {inside[:3]}")
    rows = [row for row in design["rows"] if overlaps(row, notch)]
    failures.check(not rows, f"{len(rows)} rows reach into the notch")
    pins = [pin["name"] for pin in design["pins"].values() if "place" in pin
            and any(overlaps(rect, notch) for _, rect in pin_box(pin))]
    failures.check(not pins, f"{len(pins)} pins in the notch, such as {pins[:3]}")
    grid = [(layer, rect) for layer, rect in design["special"] if overlaps(rect, notch)]
    failures.check(not grid, f"{len(grid)} grid shapes in the notch, such as {grid[:2]}")


def cell_area(design, macros, failures):
    area = 0.0
    for master, place in design["components"].values():
        if not failures.check(master in macros, f"no LEF for {master}"):
            continue
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = macros[master]["size"]
        area += width * height
    return area


def check_utilisation(placed, macros, notch, stage, failures):
    x0, y0, x1, y1 = placed["die"]
    l_area = (x1 - x0) * (y1 - y0) - (notch[2] - notch[0]) * (notch[3] - notch[1])
    share = cell_area(placed, macros, failures) / l_area
    if stage == "routed":
        failures.check(abs(share - UTILISATION) <= UTILISATION_TOLERANCE,
                       f"cells and macros fill {share:.1%} of the L, outside {UTILISATION:.0%} +- {UTILISATION_TOLERANCE:.0%}")
    else:
        failures.check(share <= UTILISATION + UTILISATION_TOLERANCE,
                       f"cells and macros fill {share:.1%} of the L when placed, over {UTILISATION + UTILISATION_TOLERANCE:.0%}")
    return share, l_area


def port_group(name):
    if re.match(r"(dsp|ret)_", name):
        return "processor"
    if name.startswith("arr"):
        return "arrival"
    if name.startswith("egr"):
        return "egress"
    if name.startswith("apb_"):
        return "apb"
    if name.startswith("scan_"):
        return "scan"
    if name in ("core_clk", "pclk", "core_rst_n", "presetn"):
        return "clock"
    return "other"


def processor_of(name):
    match = re.match(r"\w+\[(\d+)\](?:\[(\d+)\])?$", name)
    if not match:
        return None
    if match.group(2) is not None:
        return int(match.group(1))
    index = int(match.group(1))
    return index // 128 if re.match(r"(dsp|ret)_data", name) else index


def check_pins(design, notch, layers, failures):
    x0, y0, x1, y1 = design["die"]
    spans = defaultdict(list)
    sides = defaultdict(list)
    lowest, highest = layers
    for pin in design["pins"].values():
        name = pin["name"]
        if pin.get("net") in ("VDD", "VSS") or name in ("VDD", "VSS"):
            continue
        if not failures.check("place" in pin, f"pin {name} is not placed"):
            continue
        rects = pin_box(pin)
        for layer, rect in rects:
            failures.check(lowest <= int(layer[1:]) <= highest, f"pin {name} on {layer}, outside M{lowest} to M{highest}")
        layer, rect = rects[0]
        group = port_group(name)
        if group == "processor":
            ok = abs(rect[1] - y0) < 1e-3
            spans[processor_of(name)].append((rect[0] + rect[2]) / 2)
        elif group == "egress":
            ok = 0 <= notch[1] - rect[3] <= NOTCH_PIN_GAP and notch[0] <= rect[0] and rect[2] <= notch[2]
        elif group in ("arrival", "apb", "scan", "clock"):
            ok = abs(rect[0] - x0) < 1e-3
            sides[group].append((rect[1] + rect[3]) / 2)
        else:
            ok = False
        failures.check(ok, f"pin {name} ({group}) is off its edge at {rect}")
        if name == "core_clk":
            failures.check(layer == "M6" and abs((rect[1] + rect[3]) / 2 - CORE_CLOCK_Y) <= CORE_CLOCK_TOLERANCE,
                           f"core_clk on {layer} at y {(rect[1] + rect[3]) / 2:.2f}, not M6 at {CORE_CLOCK_Y}")
    failures.check(sorted(spans) == list(range(PROCESSORS)), f"processor pins found for {sorted(spans)}")
    for processor in range(PROCESSORS - 1):
        if processor in spans and processor + 1 in spans:
            failures.check(max(spans[processor]) < min(spans[processor + 1]),
                           f"processor {processor} pins overlap those of processor {processor + 1}")
    if sides["arrival"] and sides["clock"] and sides["apb"]:
        failures.check(min(sides["arrival"]) > notch[1], "arrival pins reach below the left arm")
        failures.check(max(sides["apb"]) < min(sides["clock"]) < max(sides["clock"]) < min(sides["arrival"]),
                       "left edge is not apb, clocks, arrival from the bottom up")
    else:
        failures.check(False, "arrival, clock or apb pins missing on the left edge")
    return spans


def pin_face(orient):
    if orient in LEFT_PINS:
        return "west"
    if orient in RIGHT_PINS:
        return "east"
    return "other"


def check_macros(design, macros, notch, failures):
    x0, y0, x1, y1 = design["die"]
    found = {"return": {}, "arrival": [], "bank": []}
    boxes = []
    for name, (master, place) in design["components"].items():
        if master not in (RAM, REGFILE):
            continue
        if not failures.check(place is not None and place[3] in ("FIXED", "FIRM"), f"macro {name} is not fixed"):
            continue
        box = box_of(place, macros[master]["size"])
        boxes.append((name, box))
        failures.check(contains(design["die"], box), f"macro {name} is outside the die")
        pin_rect = next(rect for pin in macros[master]["pins"].values() if pin.get("use") != "POWER"
                        and pin.get("use") != "GROUND" for rect in pin["rects"])
        height = macros[master]["size"][1]
        centre = (pin_rect[1] + pin_rect[3]) / 2
        absolute = place[1] + (height - centre if place[2] in ("FS", "S") else centre)
        failures.check(abs((absolute - M4_OFFSET) / M4_PITCH - round((absolute - M4_OFFSET) / M4_PITCH)) < 0.01,
                       f"macro {name} has its M4 pins off track")
        match = re.match(r"g_proc\[(\d+)\][./]u_ret_lane[./]", name)
        if master == RAM and match:
            found["return"][int(match.group(1))] = (box, place[2])
        elif master == RAM and name.startswith("g_arr["):
            found["arrival"].append((name, box, place[2]))
        elif master == REGFILE and re.match(r"u_flow_table[./]", name):
            found["bank"].append((name, box, place[2]))
        else:
            failures.check(False, f"macro {name} belongs to no group of the plan")

    # spacing: abutting or at least 14 um apart where rows are shared
    for index, (name_a, a) in enumerate(boxes):
        for name_b, b in boxes[index + 1:]:
            failures.check(not overlaps(a, b), f"macros {name_a} and {name_b} overlap")
            if a[1] < b[3] and b[1] < a[3]:
                gap = max(b[0] - a[2], a[0] - b[2])
                failures.check(abs(gap) < 1e-3 or gap >= MACRO_SPACING - 1e-3,
                               f"macros {name_a} and {name_b} are {gap:.2f} um apart")

    # return row
    returns = found["return"]
    if failures.check(sorted(returns) == list(range(PROCESSORS)), f"return buffers found for {sorted(returns)}"):
        order = sorted(returns, key=lambda processor: returns[processor][0][0])
        failures.check(order == list(range(PROCESSORS)), f"return buffers stand in the order {order}")
        failures.check(abs(returns[0][0][0] - x0) < 1e-3 and abs(returns[PROCESSORS - 1][0][2] - x1) < 1e-3,
                       "return row is not flush with the left and right edges")
        for processor, (box, orient) in returns.items():
            failures.check(abs(box[1] - y0) < 1e-3, f"return buffer {processor} is not on the bottom edge")
            want = "east" if processor % 2 == 0 else "west"
            failures.check(pin_face(orient) == want, f"return buffer {processor} ({orient}) has its pins facing "
                                                     f"{pin_face(orient)}, not the channel to its {want}")
        for pair in range(PROCESSORS // 2):
            channel = returns[2 * pair + 1][0][0] - returns[2 * pair][0][2]
            failures.check(CHANNEL_RANGE[0] <= channel <= CHANNEL_RANGE[1],
                           f"channel {pair} is {channel:.2f} um wide, outside {CHANNEL_RANGE}")
            if pair:
                back = returns[2 * pair][0][0] - returns[2 * pair - 1][0][2]
                failures.check(abs(back) < 1e-3, f"pairs {pair - 1} and {pair} do not abut ({back:.3f} um)")

    # arrival buffers along the top of the left arm, pins west
    failures.check(len(found["arrival"]) == 4, f"{len(found['arrival'])} arrival buffers")
    for name, box, orient in found["arrival"]:
        failures.check(y1 - box[3] < M4_PITCH and box[2] <= notch[0] + 1e-3,
                       f"arrival buffer {name} is not along the top of the left arm")
        failures.check(pin_face(orient) == "west", f"arrival buffer {name} has its pins facing {pin_face(orient)}")

    # table banks under the left arm, between the band and the arrival buffers, pins east
    failures.check(len(found["bank"]) == 4, f"{len(found['bank'])} flow-table banks")
    arrival_bottom = min((box[1] for _, box, _ in found["arrival"]), default=y1)
    for name, box, orient in found["bank"]:
        failures.check(box[2] <= notch[0] and box[1] >= notch[1] - 1e-3 and box[3] <= arrival_bottom + 1e-3,
                       f"flow-table bank {name} is not under the left arm below the arrival buffers")
        failures.check(pin_face(orient) == "east", f"flow-table bank {name} has its pins facing {pin_face(orient)}")
    return found


def check_dispatch(design, returns, failures):
    # each processor's dispatch registers (data, last, valid) stand in the
    # rows just above its own return buffer, under its dispatch pins
    found = defaultdict(list)
    for name, (master, place) in design["components"].items():
        match = re.match(r"g_proc\[(\d+)\]\.u_dsp_port\.(?:dsp_data\[\d+\]|dsp_last|valid)\$", name)
        if match and re.match(r"S?DF", master) and place is not None:
            found[int(match.group(1))].append((name, place))
    failures.check(sorted(found) == list(range(PROCESSORS)), f"dispatch registers found for {sorted(found)}")
    for processor, registers in sorted(found.items()):
        failures.check(len(registers) == 130, f"processor {processor} has {len(registers)} dispatch registers, not 130")
        if processor not in returns:
            continue
        box = returns[processor][0]
        away = [name for name, (x, y, _, _) in registers
                if not (box[0] - 1e-3 <= x <= box[2] and box[3] <= y <= box[3] + DISPATCH_BAND)]
        failures.check(not away, f"{len(away)} dispatch registers of processor {processor} are not within "
                                 f"{DISPATCH_BAND} um above its return buffer, such as {away[:2]}")


def pin_point(place, macro, pin):
    x, y, orient, _ = place
    width, height = macro["size"]
    x0, y0, x1, y1 = macro["pins"][pin]["rects"][0]
    px, py = (x0 + x1) / 2, (y0 + y1) / 2
    if orient in ("FN", "S"):
        px = width - px
    if orient in ("FS", "S"):
        py = height - py
    return x + px, y + py


def check_macro_gates(design, lefs, failures):
    # the gate's output reaches the macro pin alone, so it is neither buffered
    # nor shared, and the gate stands within a few um of the pin
    pin_net = {}
    for net, connections in design["nets"].items():
        for comp, pin in connections:
            pin_net[(comp, pin)] = net
    components = design["components"]
    distances = []
    for name, (master, place) in sorted(components.items()):
        if master not in MACRO_CLOCK_PINS or place is None:
            continue
        for pin in MACRO_CLOCK_PINS[master]:
            net = pin_net.get((name, pin))
            others = [item for item in design["nets"].get(net, []) if item != (name, pin)]
            gate = others[0][0] if len(others) == 1 and others[0][1] == "GCLK" else None
            if not failures.check(gate is not None and components[gate][0].startswith("ICG"),
                                  f"macro clock pin {name}/{pin} is on {net} with {others[:3]}, not on a clock gate's "
                                  f"output alone"):
                continue
            gate_master, gate_place = components[gate]
            if not failures.check(gate_place is not None and gate_place[3] in ("FIXED", "FIRM"),
                                  f"clock gate {gate} of {name}/{pin} is not fixed"):
                continue
            box = box_of(gate_place, lefs[gate_master]["size"])
            x, y = pin_point(place, lefs[master], pin)
            distance = abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y)
            distances.append(distance)
            failures.check(distance <= MACRO_GATE_DISTANCE,
                           f"clock gate {gate} stands {distance:.1f} um from {name}/{pin}, over {MACRO_GATE_DISTANCE} um")
    return distances


def channel_density(design, lefs, returns):
    shares = []
    for pair in range(PROCESSORS // 2):
        if 2 * pair + 1 not in returns or 2 * pair not in returns:
            break
        left, right = returns[2 * pair][0], returns[2 * pair + 1][0]
        channel = (left[2], left[1], right[0], left[3])
        area = 0.0
        for master, place in design["components"].values():
            if place is None or master.startswith("fake") or master not in lefs:
                continue
            box = box_of(place, lefs[master]["size"])
            width = min(box[2], channel[2]) - max(box[0], channel[0])
            height = min(box[3], channel[3]) - max(box[1], channel[1])
            if width > 0 and height > 0:
                area += width * height
        shares.append(area / ((channel[2] - channel[0]) * (channel[3] - channel[1])))
    return shares


def driver_of(design, lefs, net):
    for comp, pin in design["nets"].get(net, []):
        if comp == "PIN":
            port = design["pins"].get(pin)
            if port and port.get("direction") == "INPUT":
                return ("PIN", pin)
            continue
        master = design["components"][comp][0]
        if lefs.get(master, {}).get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
            return (comp, pin)
    return None


def check_chains(design, lefs, config, failures):
    pin_net = {}
    for net, connections in design["nets"].items():
        for comp, pin in connections:
            pin_net[(comp, pin)] = net
    flops = {name for name, (master, _) in design["components"].items() if master.startswith("SDF")}
    plain = [name for name, (master, _) in design["components"].items()
             if re.match(r"DFF|DHL|DLL", master) and not name.startswith("spare_")]
    failures.check(not plain, f"{len(plain)} flops or latches without scan, such as {plain[:3]}")

    def clock_of(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            driver = driver_of(design, lefs, net) if net else None
            if driver is None:
                return None
            comp, pin = driver
            if comp == "PIN":
                return pin
            master = design["components"][comp][0]
            net = pin_net.get((comp, "CLK" if master.startswith("ICG") else "A"))
        return None

    def feeding_flop(flop):
        net = pin_net.get((flop, "D"))
        for _ in range(4):
            driver = driver_of(design, lefs, net) if net else None
            if driver is None or driver[0] == "PIN":
                return None
            comp = driver[0]
            master = design["components"][comp][0]
            if master.startswith("SDF"):
                return comp
            if not re.match(r"BUF|INV|HB|CKINV|CKBUF", master):
                return None
            net = pin_net.get((comp, "A"))
        return None

    first_stages = set()
    for flop in flops:
        owner = re.match(r"(.*\bu_[^./]*sync[^./]*)[./]", flop)
        if owner:
            previous = feeding_flop(flop)
            if previous and re.match(re.escape(owner.group(1)) + r"[./]", previous):
                first_stages.add(previous)

    core = int(config.get("SCAN_CHAINS_CORE", 0))
    apb = int(config.get("SCAN_CHAINS_APB", 0))
    limit = int(config.get("SCAN_MAX_FLOPS", 0))
    chains = core + apb
    failures.check(chains == 24 and limit == 1000 and core == 23,
                   f"settings give {core} + {apb} chains of at most {limit} flops")
    def successors(net, port):
        loads, ends, queue, visited = [], False, [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for comp, pin in design["nets"].get(current, []):
                if comp == "PIN":
                    ends = ends or pin == port
                    continue
                master = design["components"][comp][0]
                if pin == "SI" and master.startswith("SDF"):
                    loads.append(comp)
                elif pin == "A" and re.match(r"BUF|INV|HB|CKINV|CKBUF", master):
                    queue.append(pin_net.get((comp, "Y")))
        return loads, ends

    seen = set()
    lengths = []
    for chain in range(chains):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        members = []
        ends = False
        while net is not None:
            loads, ends = successors(net, f"scan_out[{chain}]")
            if ends or not loads:
                break
            if not failures.check(len(loads) == 1, f"chain {chain} forks at net {net}"):
                break
            flop = loads[0]
            if not failures.check(flop not in seen, f"chain {chain} meets {flop} again"):
                break
            seen.add(flop)
            members.append(flop)
            net = pin_net.get((flop, "QN"))
        if not failures.check(members and ends, f"chain {chain} does not run from scan_in to scan_out"):
            lengths.append(len(members))
            continue
        lengths.append(len(members))
        failures.check(len(members) <= limit, f"chain {chain} has {len(members)} flops")
        clocks = {clock_of(flop) for flop in members}
        want = "core_clk" if chain < core else "pclk"
        failures.check(clocks == {want}, f"chain {chain} is clocked by {sorted(map(str, clocks))}, not {want}")
        failures.check(members[-1] not in first_stages, f"chain {chain} ends on a first stage, {members[-1]}")
    missing = flops - seen
    failures.check(not missing, f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    spares = sorted(flop for flop in seen if flop.startswith("spare_"))
    failures.check(not spares, f"{len(spares)} spare cells on a scan chain, such as {spares[:3]}")
    return lengths


def clock_nets(design, lefs):
    pin_net = {}
    for net, connections in design["nets"].items():
        for comp, pin in connections:
            pin_net[(comp, pin)] = net
    found = set()
    queue = [pin_net.get(("PIN", port)) for port in ("core_clk", "pclk")]
    while queue:
        net = queue.pop()
        if net is None or net in found:
            continue
        found.add(net)
        for comp, pin in design["nets"][net]:
            if comp == "PIN":
                continue
            master = design["components"].get(comp, ("",))[0]
            if (pin == "A" and re.match(r"BUF|INV|HB|CKINV|CKBUF", master)) or (pin == "CLK" and master.startswith("ICG")):
                queue.append(pin_net.get((comp, "Y" if pin == "A" else "GCLK")))
    return found


def read_spares_used(path):
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) < 3 or not fields[0].startswith("spare_"):
                raise ValueError(f"{path}:{number}: not a spare, its cell and what it does: {line.strip()!r}")
            used[fields[0]] = (fields[1], " ".join(fields[2].split()))
    return used


def check_spares(design, lefs, config, failures, used=None):
    tie = config.get("SPARE_TIE", "")
    content = config.get("SPARE_CLUSTER", "").replace("\\", " ").split()
    low = int(config.get("SPARE_CLUSTERS_MIN", 0))
    high = int(config.get("SPARE_CLUSTERS_MAX", 0))
    if not failures.check(tie and content and high > 0, "flow settings give no spare plan"):
        return None
    clusters = defaultdict(dict)
    for name, (master, place) in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = re.fullmatch(r"spare_(\d+)_(tie|(\d+)_\w+)", name)
        if not failures.check(match is not None, f"spare cell {name} is not named by cluster and place"):
            continue
        index = -1 if match.group(2) == "tie" else int(match.group(3))
        clusters[int(match.group(1))][index] = name
        failures.check(place is not None and place[3] in ("FIXED", "FIRM"), f"spare cell {name} is not fixed")

    # count by kind
    count = len(clusters)
    failures.check(low <= count <= high, f"{count} spare clusters, outside the plan's {low} to {high}")
    want = [tie] + content
    kinds = defaultdict(int)
    for cluster, cells in sorted(clusters.items()):
        masters = [design["components"][cells[index]][0] if index in cells else None
                   for index in range(-1, len(content))]
        failures.check(masters == want and len(cells) == len(want),
                       f"spare cluster {cluster} holds {masters}, not {want}")
        for master in masters:
            if master is not None:
                kinds[master] += 1

    # ties, open outputs, clocks
    pin_net = {}
    for net, connections in design["nets"].items():
        for comp, pin in connections:
            pin_net[(comp, pin)] = net
    clocks = clock_nets(design, lefs)

    # spares that the ECO connected
    spare_names = {name for cells in clusters.values() for name in cells.values()}
    for name, (cell, _) in sorted((used or {}).items()):
        if not failures.check(name in spare_names, f"used spare {name} is not a spare cell of the design"):
            continue
        master = design["components"][name][0]
        failures.check(master == cell, f"used spare {name} is listed as {cell} but is {master}")
        outputs = [pin for pin, info in lefs.get(master, {"pins": {}})["pins"].items() if info["direction"] == "OUTPUT"]
        driven = [pin for pin in outputs
                  if [item for item in design["nets"].get(pin_net.get((name, pin)), []) if item != (name, pin)]]
        failures.check(driven, f"used spare {name} drives nothing from {outputs}")
    for cluster, cells in sorted(clusters.items()):
        if -1 not in cells:
            continue
        tie_net = pin_net.get((cells[-1], next(iter(lefs[tie]["pins"]), "")))
        members = set(cells.values())
        if failures.check(tie_net is not None, f"spare cluster {cluster} has no tie net"):
            strangers = [comp for comp, _ in design["nets"][tie_net] if comp not in members]
            failures.check(not strangers, f"tie net {tie_net} also reaches {strangers[:3]}")
            failures.check(tie_net not in clocks, f"tie net {tie_net} is a clock net")
        unlisted = "" if used is None else ", and the ECO does not list it as used"
        for index, name in cells.items():
            if index < 0:
                continue
            master = design["components"][name][0]
            for pin, info in lefs[master]["pins"].items():
                if info.get("use") in ("POWER", "GROUND"):
                    continue
                net = pin_net.get((name, pin))
                failures.check(net is None or net not in clocks, f"spare {name} pin {pin} is on clock net {net}")
                if used and name in used:
                    continue
                if info["direction"] == "INPUT":
                    failures.check(net is not None and net == tie_net,
                                   f"spare {name} pin {pin} is on {net}, not tied by its cluster's tie cell{unlisted}")
                else:
                    loads = [item for item in design["nets"].get(net, []) if item != (name, pin)]
                    failures.check(not loads, f"spare {name} output {pin} drives {loads[:3]}{unlisted}")

    # distance from every standard cell to its nearest cluster
    centres = []
    area = 0.0
    for cells in clusters.values():
        boxes = []
        for name in cells.values():
            master, place = design["components"][name]
            if place is None or master not in lefs:
                continue
            box = box_of(place, lefs[master]["size"])
            boxes.append(box)
            area += (box[2] - box[0]) * (box[3] - box[1])
        if boxes:
            centres.append((sum(box[0] + box[2] for box in boxes) / (2 * len(boxes)),
                            sum(box[1] + box[3] for box in boxes) / (2 * len(boxes))))
    farthest = (0.0, None)
    if failures.check(centres, "no spare cluster is placed"):
        for name, (master, place) in design["components"].items():
            if place is None or name.startswith("spare_") or master not in lefs or \
                    master.startswith(("fake", "TAPCELL", "FILLER", "DECAP")):
                continue
            box = box_of(place, lefs[master]["size"])
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
            if distance > farthest[0]:
                farthest = (distance, name)
        failures.check(farthest[0] <= SPARE_DISTANCE,
                       f"{farthest[1]} lies {farthest[0]:.1f} um from the nearest spare cluster, over {SPARE_DISTANCE} um")
    return count, sum(kinds.values()), area, farthest[0], dict(kinds)


def check_layers(design, config, stage, failures):
    low = int(config.get("MIN_ROUTING_LAYER", "M0")[1:])
    high = int(config.get("MAX_ROUTING_LAYER", "M0")[1:])
    failures.check((low, high) == (2, 7), f"signal layers set to M{low} to M{high}, not M2 to M7")
    # the router reaches cell pins on M1, so a routed design has M1 pieces
    lowest = 1 if stage == "routed" else low
    high_wires = [(net, layer) for net, layer in design["wires"] if not lowest <= int(layer[1:]) <= high]
    failures.check(not high_wires, f"{len(high_wires)} signal wires outside M{low} to M{high}")
    supply_layers = {layer for layer, _ in design["special"]}
    failures.check({"M8", "M9"} <= supply_layers, f"supply mesh layers are {sorted(supply_layers)}")
    return low, high


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares-used", help="list of the spares that an ECO connected: name, cell, what it does")
    args = parser.parse_args()

    failures = Failures()
    config = read_config(args.config)
    used = None
    if args.spares_used:
        try:
            used = read_spares_used(args.spares_used)
        except (OSError, ValueError) as error:
            print(f"floorplan check: FAIL, {error}")
            return 1
    lefs, _ = read_lefs(args.lef)
    design = read_def(args.def_file)

    notch = check_outline(design, failures)
    if notch is None:
        for item in failures.items:
            print(f"FAIL {item}")
        print("floorplan check: FAIL, no notch to check against")
        return 1
    check_notch(design, lefs, notch, failures)
    share, l_area = check_utilisation(design, lefs, notch, args.stage, failures)
    layers = check_layers(design, config, args.stage, failures)
    check_pins(design, notch, layers, failures)
    found = check_macros(design, lefs, notch, failures)
    check_dispatch(design, found["return"], failures)
    gate_distances = check_macro_gates(design, lefs, failures)
    lengths = check_chains(design, lefs, config, failures)
    channels = channel_density(design, lefs, found["return"])
    spares = check_spares(design, lefs, config, failures, used)

    print(f"die {design['die'][2]:.2f} x {design['die'][3]:.2f} um, notch from ({notch[0]:.2f}, {notch[1]:.2f})")
    print(f"utilisation over the L of {l_area:.0f} um2: {share:.1%} {args.stage}")
    print(f"scan chains: {len(lengths)}, {min(lengths, default=0)} to {max(lengths, default=0)} flops")
    print(f"macro clock gates: {len(gate_distances)}, each within {max(gate_distances, default=0):.1f} um of its pin")
    if spares:
        count, cells, area, farthest, kinds = spares
        print(f"spares: {count} clusters, {cells} cells, {area:.1f} um2, every cell within {farthest:.1f} um of a cluster")
        print("spare cells by kind: " + ", ".join(f"{kind} {number}" for kind, number in sorted(kinds.items())))
    if used is not None:
        print(f"spares used by the ECO: {len(used)}" + "".join(f"\n  {name} {cell} {what}" for name, (cell, what) in sorted(used.items())))
    for pair, share in enumerate(channels):
        print(f"return channel {pair}: cells fill {share:.0%} of it")
    for item in failures.items:
        print(f"FAIL {item}")
    failed = len(failures.items)
    print(f"floorplan check: {'FAIL' if failed else 'PASS'}, {failed} findings")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
