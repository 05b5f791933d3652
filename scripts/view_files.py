#!/usr/bin/env python3
"""List the hand-off views with their sizes and the commit they come from.

Every file of the views folder must be one of the expected views, and every
expected view must be there.
"""

import argparse
import subprocess
import sys
from pathlib import Path

VIEWS = {
    "rxb.gds": "routed layout stream; fakeram7_64x256 and fakeregfile_128x64 are empty cells",
    "rxb.v": "routed netlist with the 24 scan chains",
    "rxb_scan_chains.txt": "scan chain order: clock, length, first and last flop of each chain",
    "rxb_spares.txt": "spare cells: name, cell, place, orientation and the net on each pin",
    "rxb.lef": "abstract with the L outline: obstructions over the L, the notch left free",
    "rxb.spef": "extracted parasitics, one RC corner from the kit's one rules file, for all four timing corners",
    "rxb_func.sdc": "constraints of mode func, as timed at SS_EOL",
    "rxb_shift.sdc": "constraints of mode shift, as timed at SS_EOL",
    "clock_layers.txt": "routed clock length by layer for every clock net",
    "model_check.txt": "timing models' port figures beside the routed block's",
    "readback.txt": "read-back of every view",
}
for corner, name in (("SS_EOL", "SS_EOL (end of life)"), ("SS", "SS"), ("TT", "TT"), ("FF", "FF")):
    VIEWS[f"rxb_{corner}_early.lib"] = f"timing model of mode func at {name} for min timing, with the block's derates"
    VIEWS[f"rxb_{corner}_late.lib"] = f"timing model of mode func at {name} for max timing, with the block's derates"
    VIEWS[f"rxb_shift_{corner}_early.lib"] = f"timing model of mode shift at {name} for min timing, with the block's derates"
    VIEWS[f"rxb_shift_{corner}_late.lib"] = f"timing model of mode shift at {name} for max timing, with the block's derates"
for mode in ("func", "shift"):
    for name in ("setup_SS_EOL", "setup_SS", "hold_SS_EOL", "hold_FF"):
        check, corner = name.split("_", 1)
        VIEWS[f"timing_{mode}_{name}.rpt"] = f"{check} timing of mode {mode} at {corner}, by path group"


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--stamp", required=True, help="content stamp of the final layout stage")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.views)
    out = Path(args.out)
    present = sorted(path.name for path in folder.iterdir() if path.name != out.name)
    unknown = [name for name in present if name not in VIEWS]
    missing = [name for name in VIEWS if name not in present]
    if unknown or missing:
        print(f"view_files: unexpected {unknown or 'none'}, missing {missing or 'none'}", file=sys.stderr)
        return 1

    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain")
    state = "clean" if not changes else f"with {len(changes.splitlines())} changed or new files"
    stamp = Path(args.stamp).read_text().split()[0]
    lines = [f"Hand-off views of rxb from the layout of commit {commit} (tree {state}),",
             f"final stage stamp {stamp[:16]}.", "",
             f"{'file':<28} {'bytes':>12}  contents"]
    for name in present:
        lines.append(f"{name:<28} {(folder / name).stat().st_size:>12,}  {VIEWS[name]}")
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
