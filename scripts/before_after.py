#!/usr/bin/env python3
"""Before-and-after table of one grade: the base layout against the ECO layout.

Reads the report.json of a sign-off run on the base layout and of one on the
ECO layout (each must hold the slack check with an item for every mode and
corner), and the ECO stage's report of the paths through the new nets, and
prints a Markdown table: setup and hold WNS of each mode at each corner, the
slack of the worst setup path at SS_EOL with its start and end, and the
slack of the worst new clear path, late and early, by the ECO stage's own
timer. Any missing check, item or unparsed line stops it with an error.
"""
import argparse
import json
import re
import sys

from slack_table import MODES, slack_ps

CORNERS = ("SS_EOL", "SS", "TT", "FF")
PATH = re.compile(r" ns \(at least 0\), (\S+) to (\S+)$")
SLACK = re.compile(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$")


def fail(message):
    sys.exit(f"before_after: {message}")


def slack_items(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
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


def clear_paths(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    slacks = {"max": [], "min": []}
    kind = None
    for line in lines:
        if line.startswith("Path Type:"):
            kind = line.split()[-1]
            if kind not in slacks:
                fail(f"{path}: unknown path type '{kind}'")
        elif "slack (" in line:
            match = SLACK.match(line)
            if not match or kind is None:
                fail(f"{path}: unparsed slack line '{line.strip()}'")
            slacks[kind].append(float(match.group(1)))
            kind = None
    if not slacks["max"] or not slacks["min"]:
        fail(f"{path}: no late or no early path through the new nets")
    return min(slacks["max"]), min(slacks["min"])


def signed(value):
    # adding 0.0 turns a rounded -0.0 into 0.0
    return f"{round(value, 1) + 0.0:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="report.json of the base layout's run")
    parser.add_argument("--eco", required=True, help="report.json of the ECO layout's run")
    parser.add_argument("--clear", required=True, help="the ECO stage's report of paths through its new nets")
    parser.add_argument("--grade", required=True, help="label of the grade")
    args = parser.parse_args()

    base = slack_items(args.base)
    eco = slack_items(args.eco)
    late, early = clear_paths(args.clear)
    rows = [f"| {args.grade} | Base (ps) | ECO (ps) | Change (ps) |", "| --- | --- | --- | --- |"]
    for mode in MODES:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                before = worst(base, args.base, side, mode, corner)
                after = worst(eco, args.eco, side, mode, corner)
                rows.append(f"| {side} WNS, {mode}, {corner} | {signed(before)} | {signed(after)} "
                            f"| {signed(after - before)} |")
    for label, items, path in (("base", base, args.base), ("ECO", eco, args.eco)):
        slack, start, end = worst_path(items, path, "func", "SS_EOL")
        if not start.startswith("u_counters.order_err_reg"):
            fail(f"{path}: the worst setup path at SS_EOL starts at {start}, not at u_counters.order_err_reg")
        if label == "base":
            order_before = (slack, start, end)
        else:
            order_after = (slack, start, end)
    rows.append(f"| worst setup path, func, SS_EOL: {order_before[1]} to {order_before[2]} (base), "
                f"{order_after[1]} to {order_after[2]} (ECO) | {signed(order_before[0])} | "
                f"{signed(order_after[0])} | {signed(order_after[0] - order_before[0])} |")
    rows.append(f"| new clear paths, setup (ECO stage, slow corner) | none | {signed(late)} | new |")
    rows.append(f"| new clear paths, hold (ECO stage, fast corner) | none | {signed(early)} | new |")
    print("\n".join(rows))


if __name__ == "__main__":
    main()
