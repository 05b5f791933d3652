#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE = 0.005
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]

# units by instance name, first match wins
UNITS = [
    ("arrival lanes", re.compile(r"^g_arr\[\d+\]\.u_arr_lane\.")),
    ("return lanes", re.compile(r"^g_proc\[\d+\]\.u_ret_lane\.")),
    ("dispatch ports", re.compile(r"^g_proc\[\d+\]\.u_dsp_port\.")),
    ("egress ports", re.compile(r"^g_egr\[\d+\]\.u_egr_port\.")),
    ("allocator", re.compile(r"^u_alloc\.")),
    ("flow table", re.compile(r"^u_flow_table\.")),
    ("crossbar", re.compile(r"^u_xbar\.")),
    ("counters", re.compile(r"^u_counters\.")),
    ("registers", re.compile(r"^u_regs\.")),
    ("reset synchronizers", re.compile(r"^u_(core|apb)_reset_sync\.")),
    ("clock buffers", re.compile(r"^(clkbuf_\w+|(core_clk|pclk)_\w+_buffer)$")),
    ("spares", re.compile(r"^spare_\w+$")),
    ("fillers and taps", re.compile(r"^(FILLER|TAP_TAPCELL_ROW|PHY_EDGE_ROW)_\w+$")),
    ("logic without a unit name", re.compile(r"^_\d+_$")),
    ("repair buffers", re.compile(r"^(rebuffer|hold|load_slew|remap|port_buffer|wire|split)\d+$")),
]
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
REPEATER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
INPUT = re.compile(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")


class TableError(Exception):
    pass


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise TableError(f"{path} is not JSON: {error}")
    figures = report.get("figures") or {}
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise TableError(f"{path} lacks the figures {', '.join(missing)}")
    return report.get("name", "?"), figures


def full_load(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    figures = (limits.get("power") or {}).get("macro_mw")
    if not figures:
        raise TableError(f"{path} has no [power] macro_mw")
    return {cell: float(value) for cell, value in figures.items()}


def unit_of(instance, cell, macros):
    if cell in macros:
        return f"macros {cell}"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    for unit, pattern in UNITS:
        if pattern.match(instance):
            return unit
    return "other"


def read_instances(path, macros):
    sums = {}
    powers = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise TableError(f"{path}: header is {header}, not {HEADER}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                raise TableError(f"{path} line {number}: cannot parse {line.rstrip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise TableError(f"{path} line {number}: cannot parse {line.rstrip()!r}")
            if not all(math.isfinite(value) for value in values):
                raise TableError(f"{path} line {number}: not a finite power: {line.rstrip()!r}")
            powers[fields[0]] = values[3] * 1000.0
            entry = sums.setdefault(unit_of(fields[0], fields[1], macros), [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value * 1000.0
    if not sums:
        raise TableError(f"{path} has no instances")
    return sums, powers


# flops whose clock comes through a clock gate, and those straight from the tree
def clock_split(path, powers, macros):
    cells = {}
    inputs = set()
    for statement in Path(path).read_text().split(";"):
        if declared := INPUT.match(statement):
            inputs.add(declared.group(1))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master, name, body = match.groups()
        cells[name.lstrip("\\")] = (master, dict(CONNECTION.findall(body)))
    driver = {}
    for name, (master, pins) in cells.items():
        for pin in ("Y", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = name

    def gated(net):
        for _ in range(len(driver) + 1):
            if net in inputs:
                return False
            if net not in driver:
                raise TableError(f"{path}: clock net {net} has no driver")
            master, pins = cells[driver[net]]
            if CLOCK_GATE.match(master):
                return True
            if not REPEATER.match(master):
                raise TableError(f"{path}: clock net {net} is driven by {master} {driver[net]}")
            net = pins.get("A")
        raise TableError(f"{path}: clock net {net} is in a loop")

    split = {}
    for name, (master, pins) in cells.items():
        if not FLOP.match(master) or name.startswith("spare_"):
            continue
        if "CLK" not in pins:
            raise TableError(f"{path}: flop {name} has no clock pin")
        if name not in powers:
            raise TableError(f"flop {name} of {path} is not in the power table")
        unit = unit_of(name, master, macros)
        entry = split.setdefault(unit, [0, 0.0, 0, 0.0])
        column = 0 if gated(pins["CLK"]) else 2
        entry[column] += 1
        entry[column + 1] += powers[name]
    if not split:
        raise TableError(f"{path} has no flops")
    return split


def near(value, reference):
    return abs(value - reference) <= TOLERANCE * abs(reference)


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return "\n".join(lines) + "\n"


def split_table(name, split):
    rows = []
    totals = [0, 0.0, 0, 0.0]
    for unit, _ in UNITS:
        if unit in split:
            entry = split[unit]
            rows.append([unit, f"{entry[0]}", f"{entry[1]:.3f}", f"{entry[2]}", f"{entry[3]:.3f}"])
            totals = [total + value for total, value in zip(totals, entry)]
    rows.append(["sum", f"{totals[0]}", f"{totals[1]:.3f}", f"{totals[2]}", f"{totals[3]:.3f}"])
    return list_table(f"Flops of {name} by clock (mW)",
                      ["Unit", "Gated flops", "Power", "Ungated flops", "Power"], rows)


def tables(name, figures, sums, loads):
    total = figures["power_mw"]
    counts = {cell: sums.get(f"macros {cell}", [0])[0] for cell in loads}
    load_mw = {cell: counts[cell] * loads[cell] for cell in loads}
    full = sum(load_mw.values())
    liberty_macro = sum(sums[f"macros {cell}"][4] for cell in loads if f"macros {cell}" in sums)

    # units, then the figures of the report
    names = [unit for unit, _ in UNITS]
    cut = names.index("clock buffers") + 1
    order = names[:cut] + ["clock gates"] + [f"macros {cell}" for cell in loads] + names[cut:] + ["other"]
    unit_sum = sum(entry[4] for entry in sums.values()) + full
    checks = [
        ("units and full load", unit_sum, "total", total),
        ("internal, switching, leakage and full load", figures["internal_power_mw"] + figures["switching_power_mw"]
         + figures["leakage_power_mw"] + full, "total", total),
        ("clock, sequential, combinational and macro", figures["clock_power_mw"] + figures["sequential_power_mw"]
         + figures["combinational_power_mw"] + figures["macro_power_mw"], "total", total),
        ("macro instances and full load", liberty_macro + full, "macro figure", figures["macro_power_mw"]),
    ]
    for label, value, against, reference in checks:
        if not near(value, reference):
            raise TableError(f"{label} give {value:.3f} mW against the report's {against} {reference:.3f} mW "
                             f"({(value - reference) / reference:+.2%}, at most {TOLERANCE:.1%})")

    def share(value):
        return f"{100.0 * value / total:.1f}"

    group_rows = []
    for label, key in [("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                       ("leakage", "leakage_power_mw")]:
        group_rows.append([label, f"{figures[key]:.2f}", share(figures[key])])
    group_rows.append(["macros' full load", f"{full:.2f}", share(full)])
    for label, key in [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                       ("combinational", "combinational_power_mw")]:
        group_rows.append([label, f"{figures[key]:.2f}", share(figures[key])])
    group_rows.append(["macro, with full load", f"{figures['macro_power_mw']:.2f}", share(figures["macro_power_mw"])])
    group_rows.append(["total", f"{total:.2f}", "100.0"])

    unit_rows = []
    for unit in order:
        if unit not in sums and unit != "other":
            continue
        sums.setdefault(unit, [0, 0.0, 0.0, 0.0, 0.0])
        count, internal, switching, leakage, power = sums[unit]
        label = unit.removeprefix("macros ") + " macros, Liberty" if unit.startswith("macros ") else unit
        unit_rows.append([label, f"{count}", f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{power:.3f}",
                          share(power)])
    for cell in loads:
        unit_rows.append([f"{cell} full load, {counts[cell]} x {loads[cell]:.2f} mW", "", "", "", "",
                          f"{load_mw[cell]:.3f}", share(load_mw[cell])])
    unit_rows.append(["sum", f"{sum(entry[0] for entry in sums.values())}", "", "", "", f"{unit_sum:.3f}",
                      share(unit_sum)])

    text = list_table(f"Power of {name} by group (mW)", ["Group", "Power", "Share (%)"], group_rows)
    text += "\n"
    text += list_table(f"Power of {name} by unit (mW)",
                       ["Unit", "Cells", "Internal", "Switching", "Leakage", "Total", "Share (%)"], unit_rows)
    return text, unit_sum


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group and by unit.")
    parser.add_argument("report", help="build/signoff/NAME/report.json")
    parser.add_argument("--instances", help="power/instances.tsv beside the report, unless given")
    parser.add_argument("--limits", required=True, help="the configuration's limits, for [power] macro_mw")
    parser.add_argument("--netlist", help="the layout's netlist, to split each unit's flops by clock gate")
    parser.add_argument("--out", help="write the tables here as well")
    args = parser.parse_args()
    instances = args.instances or str(Path(args.report).parent / "power" / "instances.tsv")

    try:
        name, figures = read_report(args.report)
        loads = full_load(args.limits)
        sums, powers = read_instances(instances, loads)
        text, unit_sum = tables(name, figures, sums, loads)
        if args.netlist:
            text += "\n" + split_table(name, clock_split(args.netlist, powers, loads))
    except (OSError, TableError, tomllib.TOMLDecodeError, ValueError) as error:
        print(f"power_table: FAIL, {error}", file=sys.stderr)
        return 1

    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    total = figures["power_mw"]
    print(f"power_table: units and full load {unit_sum:.3f} mW, report {total:.3f} mW "
          f"({(unit_sum - total) / total:+.3%})", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
