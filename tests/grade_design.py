#!/usr/bin/env python3
"""Design description of the 1 GHz grade, made from design.json with the core clock at 1.0 ns."""

import argparse
import difflib
import json
import sys

CORE_CLOCK = "core_clk"
PERIOD_NS = 1.0


def graded(design):
    clocks = design.get("clocks") or []
    # sign-off gives the bench the period of the first clock, so the core clock must stay first
    if not clocks or clocks[0].get("port") != CORE_CLOCK:
        raise ValueError("the first clock of the design description is not %s" % CORE_CLOCK)
    out = json.loads(json.dumps(design))
    out["clocks"][0]["period_ns"] = PERIOD_NS
    out["clocks"][0]["target_ns"] = PERIOD_NS
    return json.dumps(out, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="design_1ghz.json")
    parser.add_argument("--check", action="store_true", help="compare with the committed file and write nothing")
    args = parser.parse_args()

    try:
        with open(args.design) as f:
            text = graded(json.load(f))
    except (OSError, ValueError) as e:
        print("grade_design: %s: %s" % (args.design, e), file=sys.stderr)
        return 1

    if not args.check:
        with open(args.out, "w") as f:
            f.write(text)
        print("grade_design: wrote %s" % args.out)
        return 0

    try:
        with open(args.out) as f:
            committed = f.read()
    except OSError as e:
        print("grade_design: FAIL, %s" % e, file=sys.stderr)
        return 1
    if committed != text:
        diff = difflib.unified_diff(committed.splitlines(), text.splitlines(), args.out, "from " + args.design, lineterm="")
        print("\n".join(list(diff)[:20]), file=sys.stderr)
        print("grade_design: FAIL, %s is not the 1 GHz grade of %s" % (args.out, args.design), file=sys.stderr)
        return 1
    print("grade_design: %s is the 1 GHz grade of %s" % (args.out, args.design))
    return 0


if __name__ == "__main__":
    sys.exit(main())
