#!/usr/bin/env python3
"""Setup and hold WNS by mode and corner from a sign-off report.json.

Reads the items setup/MODE/CORNER and hold/MODE/CORNER of the slack check
and prints one row a mode and corner, in ps. Fails on a missing check, a
missing item or a text without a slack in ns.
"""

import argparse
import json
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "SS_EOL", "TT", "FF")


def slack_ps(items, kind, mode, corner):
    name = f"{kind}/{mode}/{corner}"
    if name not in items:
        raise ValueError(f"no item {name} in the slack check")
    match = re.match(r"\s*(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns\b", items[name]["text"])
    if not match:
        raise ValueError(f"item {name} has no slack in ns: {items[name]['text']!r}")
    return float(match.group(1)) * 1000.0, items[name]["status"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="build/signoff/NAME/report.json")
    parser.add_argument("--title", required=True, help="first line of the table")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        check = report["checks"]["slack"]
        items = {item["name"]: item for item in check["items"]}
        rows = []
        for mode in MODES:
            for corner in CORNERS:
                setup, setup_status = slack_ps(items, "setup", mode, corner)
                hold, hold_status = slack_ps(items, "hold", mode, corner)
                rows.append((mode, corner, setup, hold, setup_status, hold_status))
    except (OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"slack_table: FAIL, {error}", file=sys.stderr)
        return 1

    print(args.title)
    print()
    print("mode   corner  setup WNS (ps)  hold WNS (ps)  status")
    for mode, corner, setup, hold, setup_status, hold_status in rows:
        status = "pass" if setup_status == hold_status == "pass" else f"{setup_status}/{hold_status}"
        print(f"{mode:6s} {corner:7s} {setup:+10.1f}      {hold:+10.1f}      {status}")
    print()
    print(f"slack check: {check['status']}, {len(check['items'])} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
