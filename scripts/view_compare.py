#!/usr/bin/env python3
"""Port figures of the timing models beside those of the routed block.

The routed block's figures come from the timing reports of each mode, the
models' from the read-back of that mode's early and late models of each
corner under a top level, port by port. Every port with a routed figure is
compared. A model is optimistic where its setup, hold, late clock to output
or late input to output is smaller than the block's, or its early clock to
output or early input to output larger, and more than the tolerance of that
fails. A missing file, group, port or figure fails too.
"""

import argparse
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS_EOL", "SS", "TT", "FF")
CHECKS = {"max": "setup", "min": "hold"}
FIGURES = {("input", "max"): "setup", ("output", "max"): "clock to output, late",
           ("through", "max"): "input to output, late",
           ("input", "min"): "hold", ("output", "min"): "clock to output, early",
           ("through", "min"): "input to output, early"}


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


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{where}: no figure, found {text!r}")


# how far the model's figure lies on the safe side of the block's
def margin(direction, delay, model, routed):
    return routed - model if direction in ("output", "through") and delay == "min" else model - routed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="folder of the routed block's figure files")
    parser.add_argument("--models", required=True, help="folder of the models' figure files")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps a model may be optimistic by")
    parser.add_argument("--label", default="rxb", help="name of the views in messages")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    failures = []
    for mode in args.modes:
        for corner in args.corners:
            model = {}
            for delay, group, direction, port, _, _, _, figure in read(Path(args.models) / f"model_{mode}_{corner}.tsv", 8):
                if (direction, delay) not in FIGURES:
                    raise ValueError(f"model of {mode} at {corner}: unknown figure {direction} of port {port}")
                model[(delay, direction, port)] = (group, number(figure, f"model of {mode} at {corner}, {delay} figure of {port}"))
            for delay, check in CHECKS.items():
                path = Path(args.routed) / f"figures_{mode}_{check}_{corner}.tsv"
                compared = {}
                for group, direction, port, _, _, _, figure in read(path, 7):
                    routed = number(figure, f"{path}, port {port}")
                    if (delay, direction, port) not in model:
                        raise ValueError(f"the model of {mode} at {corner} has no {delay} {direction} path of port {port}")
                    model_group, model_figure = model[(delay, direction, port)]
                    if model_group != group:
                        raise ValueError(f"port {port} is in group {group} in {path} but in {model_group} in the model")
                    room = margin(direction, delay, model_figure, routed)
                    compared.setdefault((group, direction), []).append((room, port, model_figure, routed))
                    if room < -args.tolerance:
                        failures.append((room, f"{args.label} {mode} {corner} {group} {port} {FIGURES[(direction, delay)]}: "
                                               f"model {model_figure:.2f} ps, routed {routed:.2f} ps, "
                                               f"optimistic by {-room:.2f} ps"))
                missing = {(group, direction) for (model_delay, direction, _), (group, _) in model.items()
                           if model_delay == delay} - set(compared)
                if missing:
                    raise ValueError(f"{path} has no figure of " + ", ".join(f"{group} {FIGURES[(direction, delay)]}"
                                                                          for group, direction in sorted(missing)))
                for (group, direction), entries in compared.items():
                    room, port, model_figure, routed = min(entries)
                    rows.append((mode, corner, group, FIGURES[(direction, delay)], len(entries), port, model_figure,
                                 routed, room))

    lines = [f"Port figures of the timing models of {args.label} under a top level, beside those of the routed block (ps).",
             "Setup and hold are what the block asks of a port's pin against the clock edge at its clock port,",
             "clock to output runs from that edge to the output's pin, and input to output from an input's pin",
             "to the output's pin. Every port with a routed figure in the reports of a mode is compared with",
             "that mode's models. Each row gives the port of the group whose model figure lies closest to the",
             "routed one. The margin is how far the model lies on the safe side: above the routed figure for",
             "setup, hold and the late output figures, below it for the early ones.",
             f"A margin under -{args.tolerance} ps fails.", "",
             f"{'mode':<6} {'corner':<7} {'worst margin':>12}  where"]
    for mode in args.modes:
        for corner in args.corners:
            low = min((row for row in rows if row[:2] == (mode, corner)), key=lambda row: row[8])
            lines.append(f"{mode:<6} {corner:<7} {low[8]:>+12.2f}  {low[2]} {low[5]}, {low[3]}")
    lines += ["", f"{'mode':<6} {'corner':<7} {'group':<10} {'figure':<22} {'ports':>5}  {'port':<16} "
                  f"{'model':>8} {'routed':>8} {'margin':>7}"]
    for mode, corner, group, figure, count, port, model_figure, routed, room in rows:
        lines.append(f"{mode:<6} {corner:<7} {group:<10} {figure:<22} {count:>5}  {port:<16} "
                     f"{model_figure:>8.2f} {routed:>8.2f} {room:>+7.2f}")
    failures.sort()
    lines += ["", f"optimistic by more than {args.tolerance} ps: {len(failures)} port figures"]
    lines += [f"  {text}" for _, text in failures[:20]]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        for _, text in failures[:20]:
            print(f"view_compare: {text}", file=sys.stderr)
        print(f"view_compare: {len(failures)} port figures of the models are optimistic by more than {args.tolerance} ps",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"view_compare: {error}", file=sys.stderr)
        sys.exit(1)
