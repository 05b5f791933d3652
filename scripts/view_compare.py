#!/usr/bin/env python3
"""Port figures of the timing models beside those of the routed block.

The routed block's figures come from the worst path of each port group in
the functional timing reports, the model's from the read-back of each
Liberty model under a top level, for the same port. A missing file, group,
port or figure fails.
"""

import argparse
import sys
from pathlib import Path

CORNERS = ("SS_EOL", "SS", "TT", "FF")
ROUTED = {("SS_EOL", "max"): "setup_SS_EOL", ("SS", "max"): "setup_SS",
          ("SS_EOL", "min"): "hold_SS_EOL", ("FF", "min"): "hold_FF"}
FIGURE = {("input", "max"): "setup", ("output", "max"): "clock to output, late",
          ("input", "min"): "hold", ("output", "min"): "clock to output, early"}
# the reset inputs are bounded by set_max_delay, which the model does not carry
SKIP = {"reset_in"}


def read(path, columns):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != columns:
            raise ValueError(f"{path} line {number}: {len(fields)} fields, expected {columns}")
        rows.append(fields)
    if not rows:
        raise ValueError(f"{path} is empty")
    return rows


# the port of a path: its startpoint for an input, its endpoint for an output
def port(direction, start, end):
    return start if direction == "input" else end


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{where}: no figure, found {text!r}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the figure files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    lines = ["Port figures of each timing model under a top level, beside those of the routed block (ps).",
             "Setup and hold are what the worst path of the group asks of the port against the clock edge at",
             "the block's clock port; clock to output runs from that edge to the port. Routed figures come from",
             "the functional reports at SS_EOL, SS (setup) and FF (hold), each on the port of the group's worst",
             "path. TT has no routed report, so its rows give the model's binding figure of each group.", "",
             f"{'corner':<7} {'interface':<10} {'port':<16} {'figure':<22} {'model':>8} {'routed':>8} {'difference':>10}"]
    for corner in CORNERS:
        model = {}
        for delay, group, direction, start, end, _, figure in read(work / f"model_{corner}.tsv", 7):
            model[(delay, port(direction, start, end))] = (group, number(figure, f"model {corner} {end}"))
        for delay in ("max", "min"):
            if (corner, delay) not in ROUTED and corner != "TT":
                continue
            if corner == "TT":
                # the latest setup, hold or late output binds, and the earliest early output
                worst = {}
                for (model_delay, name), (group, figure) in model.items():
                    direction = "input" if group.endswith("_in") else "output"
                    sign = -1 if (direction, delay) == ("output", "min") else 1
                    if model_delay == delay and (group not in worst or sign * figure > sign * worst[group][2]):
                        worst[group] = (direction, name, figure)
                rows = [(group, direction, name, figure, None) for group, (direction, name, figure) in worst.items()]
            else:
                rows = []
                for group, direction, start, end, _, figure in read(work / f"figures_func_{ROUTED[(corner, delay)]}.tsv", 6):
                    if group in SKIP:
                        continue
                    name = port(direction, start, end)
                    if (delay, name) not in model:
                        raise ValueError(f"the model at {corner} has no {delay} path of port {name}")
                    rows.append((group, direction, name, model[(delay, name)][1],
                                 number(figure, f"routed {corner} {group}")))
            for group, direction, name, figure, routed in rows:
                routed_text = "-" if routed is None else f"{routed:.1f}"
                difference = "-" if routed is None else f"{figure - routed:+.1f}"
                lines.append(f"{corner:<7} {group:<10} {name:<16} {FIGURE[(direction, delay)]:<22} {figure:>8.1f} "
                             f"{routed_text:>8} {difference:>10}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"view_compare: {error}", file=sys.stderr)
        sys.exit(1)
