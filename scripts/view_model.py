#!/usr/bin/env python3
"""Early and late timing models of rxb in one mode from the model the router wrote.

The written model's setup and hold checks carry the block's derates, but its
two clock-to-output arcs of each output, from the earliest and the latest
path, are at the nominal delay, and so are its two input-to-output arcs of
each input and output that a path joins. The early model keeps the earlier
arc and the late model the later one, each scaled by the ratio of the
derated to the nominal time that the writing session measured at the output.
The early input-to-output arcs, whose paths the constraints leave untimed,
are scaled by a given factor instead.
"""

import argparse
import math
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
EDGES = ("rising_edge", "falling_edge")
THROUGH = "combinational"
CHECKS = ("setup_rising", "setup_falling", "hold_rising", "hold_falling",
          "recovery_rising", "recovery_falling", "removal_rising", "removal_falling")
SIDES = {
    "early": ("min", "hold checks, early clock to output and early input to output", math.floor, -1),
    "late": ("max", "setup checks, late clock to output and late input to output", math.ceil, 1),
}


class Group:
    def __init__(self, text, head, start, body, end):
        self.text, self.head, self.start, self.body, self.end = text, head, start, body, end

    @property
    def name(self):
        return self.head.split("(")[0].strip()

    @property
    def argument(self):
        return self.head[self.head.index("(") + 1:self.head.rindex(")")].strip().strip('"')

    def children(self):
        return list(groups(self.text, self.body, self.end - 1))

    def attribute(self, name):
        inner = self.text[self.body:self.end - 1]
        for child in self.children():
            inner = inner.replace(self.text[child.start:child.end], "")
        match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", inner, re.M)
        return match.group(1) if match else None


# groups directly inside text[start:end], each from the start of its head's line
def groups(text, start, end):
    depth = 0
    opened = None
    for match in TOKEN.finditer(text, start, end):
        token = match.group()
        if token == "{":
            if depth == 0:
                opened = match.start()
            depth += 1
        elif token == "}":
            depth -= 1
            if depth < 0:
                raise ValueError(f"unbalanced brace at offset {match.start()}")
            if depth == 0:
                line = text.rfind("\n", start, opened) + 1
                yield Group(text, text[line:opened].strip(), line, opened + 1, match.end())
    if depth != 0:
        raise ValueError("unbalanced braces at the end of the library")


def pins(group):
    for child in group.children():
        if child.name == "pin":
            yield child
        elif child.name in ("bus", "bundle"):
            yield from pins(child)


def table_values(group):
    values = []
    for table in group.children():
        if table.name in ("cell_rise", "cell_fall"):
            inner = table.text[table.body:table.end - 1]
            values += [float(number) for number in NUMBER.findall(inner[inner.index("values"):])]
    if not values:
        raise ValueError(f"arc without delay tables at offset {group.start}")
    return values


# a timing group with the values of some of its tables changed, the others as they are
def changed_tables(group, names, change):
    text = group.text
    pieces = []
    position = group.start
    for table in group.children():
        if table.name not in names:
            continue
        values = text.index("values", table.body)
        pieces.append(text[position:values])
        pieces.append(NUMBER.sub(lambda match: change(table.name, float(match.group())), text[values:table.end]))
        position = table.end
    pieces.append(text[position:group.end])
    return "".join(pieces)


# an arc scaled by its output's ratios and moved out by the guard band,
# rounded outward, without the sdf_cond that marked the early arc
def derived_arc(arc, ratios, guard, rounding):
    def change(name, value):
        ratio = ratios["rise" if name == "cell_rise" else "fall"]
        return f"{rounding((value * ratio + guard) * 1000) / 1000:.3f}"
    return re.sub(r"\n\s*sdf_cond\s*:[^;]*;", "", changed_tables(arc, ("cell_rise", "cell_fall"), change))


def guarded_check(check, guard):
    return changed_tables(check, ("rise_constraint", "fall_constraint"), lambda name, value: f"{value + guard:.3f}")


def read_ratios(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    if header != ["port", "late_rise", "late_fall", "early_rise", "early_fall"]:
        raise ValueError(f"{path}: unexpected header {header}")
    ratios = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError(f"{path} line {number}: {len(fields)} fields, expected 5")
        port, *values = fields
        values = [float(value) for value in values]
        if not all(0.5 < value < 2 for value in values):
            raise ValueError(f"{path} line {number}: ratio out of range in {line!r}")
        ratios[port] = {"late": dict(zip(("rise", "fall"), values[:2])), "early": dict(zip(("rise", "fall"), values[2:]))}
    if not ratios:
        raise ValueError(f"{path} has no output")
    return ratios


# late ratios of each output and input that a path joins, and the early factor
def read_through(path, early):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if header != ["output", "input", "late_rise", "late_fall"]:
        raise ValueError(f"{path}: unexpected header {header}")
    ratios = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path} line {number}: {len(fields)} fields, expected 4")
        output, input_port, *values = fields
        values = [float(value) for value in values]
        if not all(0.5 < value < 2 for value in values):
            raise ValueError(f"{path} line {number}: ratio out of range in {line!r}")
        ratios[(output, input_port)] = {"late": dict(zip(("rise", "fall"), values)),
                                        "early": {"rise": early, "fall": early}}
    return ratios


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="the model as the router wrote it")
    parser.add_argument("--ratios", required=True, help="derated to nominal clock to output of each output")
    parser.add_argument("--through", required=True, help="derated to nominal input to output of each pair")
    parser.add_argument("--through-early", type=float, required=True, help="factor of the early input-to-output arcs")
    parser.add_argument("--mode", required=True, help="the mode whose constraints the model was written from")
    parser.add_argument("--name", required=True, help="name of the models ahead of the corner, for example rxb_shift")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--guard", type=float, required=True, help="ps added to every check and late arc, taken off every early arc")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    text = Path(args.model).read_text()
    ratios = read_ratios(args.ratios)
    through = read_through(args.through, args.through_early)
    libraries = [group for group in groups(text, 0, len(text)) if group.name == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{args.model}: {len(libraries)} library groups")
    library = libraries[0]
    cells = [group for group in library.children() if group.name == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{args.model}: {len(cells)} cells")

    # the two clock-to-output arcs of each output and clock edge, and the two
    # input-to-output arcs of each output and input
    arcs = {}
    throughs = {}
    checks = []
    for pin in pins(cells[0]):
        for arc in pin.children():
            if arc.name != "timing":
                continue
            kind = arc.attribute("timing_type") or THROUGH
            if kind in EDGES:
                key = (pin.argument, arc.attribute("related_pin"), kind)
                arcs.setdefault(key, []).append(arc)
            elif kind == THROUGH:
                throughs.setdefault((pin.argument, arc.attribute("related_pin")), []).append(arc)
            elif kind in CHECKS:
                checks.append(arc)
    if not arcs:
        raise ValueError(f"{args.model} has no clock-to-output arc")
    outputs = {port for port, _, _ in arcs}
    if outputs != set(ratios):
        raise ValueError(f"outputs without a ratio: {sorted(outputs - set(ratios))[:5]}, "
                         f"ratios without an output: {sorted(set(ratios) - outputs)[:5]}")
    if set(throughs) != set(through):
        raise ValueError(f"input-to-output arcs without a ratio: {sorted(set(throughs) - set(through))[:5]}, "
                         f"ratios without an arc: {sorted(set(through) - set(throughs))[:5]}")
    chosen = {}
    for key, pair in list(arcs.items()) + list(throughs.items()):
        if len(pair) != 2:
            raise ValueError(f"output {key[0]} has {len(pair)} arcs from {key[1]}, not an early and a late one")
        early, late = sorted(pair, key=lambda arc: min(table_values(arc)))
        chosen[key] = {"early": early, "late": late, "ratios": ratios[key[0]] if key in arcs else through[key]}

    guarded = [(check.start, check.end, guarded_check(check, args.guard)) for check in checks]
    for side, (timing, contents, rounding, sign) in SIDES.items():
        edits = list(guarded)
        for pair in chosen.values():
            other = "late" if side == "early" else "early"
            edits.append((pair[other].start, pair[other].end, ""))
            edits.append((pair[side].start, pair[side].end,
                          derived_arc(pair[side], pair["ratios"][side], sign * args.guard, rounding)))
        name = f"{args.name}_{args.corner}_{side}"
        edits.append((library.start, library.body, f"library ({name}) {{"))
        comment = re.search(r'^[ \t]*comment[ \t]*:[ \t]*"[^"]*"[ \t]*;', text[library.body:cells[0].start], re.M)
        if not comment:
            raise ValueError(f"{args.model}: no library comment attribute")
        edits.append((library.body + comment.start(), library.body + comment.end(),
                      f'  comment : "rxb in mode {args.mode} at {args.corner} for {timing} timing: {contents}, with the block\'s derates '
                      f'and a guard band of {args.guard:g} ps";'))
        # the writer's notes, which the early and late models no longer fit
        for note in re.finditer(r"^[ \t]*/\*.*?\*/[ \t]*\n", text[library.body:cells[0].start], re.M | re.S):
            edits.append((library.body + note.start(), library.body + note.end(), ""))
        edits.sort(key=lambda edit: edit[0])
        for before, after in zip(edits, edits[1:]):
            if before[1] > after[0]:
                raise ValueError("overlapping edits of the library")
        pieces = []
        position = 0
        for start, end, replacement in edits:
            pieces.append(text[position:start])
            pieces.append(replacement)
            position = end
        pieces.append(text[position:])
        out = Path(args.out_dir) / f"{name}.lib"
        out.write_text("".join(pieces))
        print(f"view_model: {out}, {len(arcs)} {side} clock-to-output arcs of {len(outputs)} outputs, "
              f"{len(throughs)} {side} input-to-output arcs, {len(checks)} checks")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"view_model: {error}", file=sys.stderr)
        sys.exit(1)
