#!/usr/bin/env python3
"""Before-and-after table of one grade: release 1.3 against stepping B0.

Reads the report.json of a sign-off run on each layout (each must hold the
slack check with an item for every mode and corner, and the power check's
figures) and prints a Markdown table: setup and hold WNS of each mode at
each corner, the worst setup path at SS_EOL with its start and end, and the
workload power by group. Any missing check, item, figure or unparsed line
stops it with an error.
"""
import argparse
import json
import re
import sys

from slack_table import MODES, slack_ps

CORNERS = ("SS_EOL", "SS", "TT", "FF")
PATH = re.compile(r" ns \(at least 0\), (\S+) to (\S+)$")
POWER = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
         "sequential_power_mw", "combinational_power_mw", "macro_power_mw")


def fail(message):
    sys.exit(f"before_after: {message}")


def read_report(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def slack_items(report, path):
    check = report.get("checks", {}).get("slack")
    if not check or not check.get("items"):
        fail(f"{path} has no slack check")
    return {item["name"]: item for item in check["items"]}


def worst(items, path, side, mode, corner):
    """The worse of the register and output checks of one side, in ps."""
    try:
        return min(slack_ps(items, kind, mode, corner)[0] for kind in (side, f"output_{side}"))
    except ValueError as error:
        fail(f"{path}: {error}")


def worst_path(items, path, mode, corner):
    """Slack, start and end of the worst setup path, register or output."""
    slack = worst(items, path, "setup", mode, corner)
    for kind in ("setup", "output_setup"):
        name = f"{kind}/{mode}/{corner}"
        if slack_ps(items, kind, mode, corner)[0] == slack:
            match = PATH.search(items[name]["text"])
            if not match:
                fail(f"{path}: item {name} names no path: {items[name]['text']}")
            return slack, match.group(1), match.group(2)


def power(report, path):
    figures = report.get("figures", {})
    missing = [name for name in POWER if name not in figures]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    return {name: float(figures[name]) for name in POWER}


def signed(value):
    # adding 0.0 turns a rounded -0.0 into 0.0
    return f"{round(value, 1) + 0.0:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="report.json of the release 1.3 run")
    parser.add_argument("--after", required=True, help="report.json of the B0 run")
    parser.add_argument("--grade", required=True, help="label of the grade")
    args = parser.parse_args()

    reports = {side: read_report(path) for side, path in (("before", args.before), ("after", args.after))}
    paths = {"before": args.before, "after": args.after}
    items = {side: slack_items(reports[side], paths[side]) for side in reports}
    rows = [f"| {args.grade} | 1.3 | B0 | Change |", "| --- | --- | --- | --- |"]
    for mode in MODES:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                before = worst(items["before"], args.before, side, mode, corner)
                after = worst(items["after"], args.after, side, mode, corner)
                rows.append(f"| {side} WNS, {mode}, {corner} (ps) | {signed(before)} | {signed(after)} "
                            f"| {signed(after - before)} |")
    ends = {side: worst_path(items[side], paths[side], "func", "SS_EOL") for side in reports}
    rows.append(f"| worst setup path, func, SS_EOL: {ends['before'][1]} to {ends['before'][2]} (1.3), "
                f"{ends['after'][1]} to {ends['after'][2]} (B0) (ps) | {signed(ends['before'][0])} | "
                f"{signed(ends['after'][0])} | {signed(ends['after'][0] - ends['before'][0])} |")
    watts = {side: power(reports[side], paths[side]) for side in reports}
    for name in POWER:
        label = name.replace("_mw", "").replace("_", " ")
        rows.append(f"| {label} (mW) | {watts['before'][name]:.1f} | {watts['after'][name]:.1f} "
                    f"| {watts['after'][name] - watts['before'][name]:+.1f} |")
    print("\n".join(rows))


if __name__ == "__main__":
    main()
