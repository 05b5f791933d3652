#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOUR = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"_ASAP7_75t_(SL|SRAM|R|L)$")

# physical cells carry no logic, and counting fill would dilute the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}


class InputError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt", errors="strict") as handle:
            return handle.read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: cannot read ({error})")


def def_masters(text, path):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise InputError(f"{path}: no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise InputError(f"{path}: COMPONENTS declares {section.group(1)} but {len(masters)} were read")
    return masters


def verilog_masters(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    if not re.search(r"\bmodule\b", text) or not re.search(r"\bendmodule\b", text):
        raise InputError(f"{path}: no module in the netlist")
    modules = set(re.findall(r"\bmodule\s+(\\?\S+?)\s*[(;#]", text))
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(", statement, re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        if match.group(1) in modules:
            continue
        masters.append(match.group(1))
    return masters


def count(path):
    text = read_text(path)
    if re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M):
        masters = def_masters(text, path)
    else:
        masters = verilog_masters(text, path)
    flavours = Counter()
    other = Counter()
    for master in masters:
        if PHYSICAL.match(master):
            continue
        match = CELL.search(master)
        if match:
            flavours[FLAVOUR[match.group(1)]] += 1
        else:
            other[master] += 1
    if sum(flavours.values()) == 0:
        raise InputError(f"{path}: no ASAP7 standard cell found")
    return flavours, other


def main():
    parser = argparse.ArgumentParser(description="Share of each Vt flavour among the standard cells of a netlist or DEF.")
    parser.add_argument("design", help="gate netlist (.v) or DEF, plain or .gz")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    try:
        flavours, other = count(Path(args.design))
    except InputError as error:
        print(f"count_vt: error: {error}", file=sys.stderr)
        return 1

    total = sum(flavours.values())
    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{name:5s} {flavours[name]:8d} {100.0 * flavours[name] / total:6.2f}%")
    print(f"cells {total:8d}")
    if other:
        print(f"other {sum(other.values()):8d} ({', '.join(sorted(other))})")

    share = 100.0 * flavours["SLVT"] / total
    if share > args.max_slvt:
        print(f"count_vt: FAIL: SLVT {share:.2f}% is above {args.max_slvt:g}%", file=sys.stderr)
        return 1
    print(f"count_vt: PASS: SLVT {share:.2f}% is at most {args.max_slvt:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
