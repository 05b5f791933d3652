#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["LVT", "RVT", "SLVT"]

# only cell_rise and cell_fall are scaled, because the end-of-life grade is
# defined as cell delay 4% slower. output transitions stay as characterised:
# a slower slew feeds the next cell's delay table, so scaling it too would
# compound to more than the stated 4% per stage and would move the slew
# limit check as well. setup, hold, recovery, removal and pulse-width tables
# stay too, since they are timing checks rather than delays, and the derate
# and clock uncertainty of the constraints already cover the flops' own margin.
DELAY_GROUPS = ("cell_rise", "cell_fall")

GROUP_START = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
VALUES_START = re.compile(r"^(\s*)values\s*\(")
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


class LibertyError(Exception):
    pass


def fail(message):
    print(f"derive_eol_lib: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt", encoding="ascii") as handle:
            return handle.read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise LibertyError(f"{path}: cannot read ({error})")


def scale_row(text, scale, where):
    cells = [cell.strip() for cell in text.split(",")]
    out = []
    for cell in cells:
        if not NUMBER.match(cell):
            raise LibertyError(f"{where}: '{cell}' is not a number")
        out.append(f"{float(cell) * scale:.6g}")
    return ", ".join(out)


def scale_values(lines, start, scale, where):
    # a values block runs from 'values (' to the line that holds ');'
    block = []
    index = start
    while True:
        if index >= len(lines):
            raise LibertyError(f"{where}: values table does not end")
        block.append(lines[index])
        if ");" in lines[index]:
            break
        index += 1
    joined = " ".join(line.rstrip().rstrip("\\") for line in block)
    match = re.match(r"^\s*values\s*\((.*)\)\s*;\s*$", joined)
    if not match:
        raise LibertyError(f"{where}: cannot parse values table")
    rows = re.findall(r'"([^"]*)"', match.group(1))
    rest = re.sub(r'"[^"]*"', "", match.group(1)).replace(",", "").strip()
    if not rows or rest:
        raise LibertyError(f"{where}: cannot parse values table")
    indent = VALUES_START.match(lines[start]).group(1)
    scaled = [f'{indent}  "{scale_row(row, scale, where)}"' for row in rows]
    if len(scaled) == 1:
        new = [f"{indent}values ({scaled[0].strip()});"]
    else:
        new = [f"{indent}values ( \\"]
        new += [row + ", \\" for row in scaled[:-1]]
        new += [scaled[-1] + " \\", f"{indent});"]
    return new, index + 1


def derive(text, scale, source, name_from, name_to):
    lines = text.split("\n")
    out = []
    scaled = 0
    opened = 0
    stack = []
    index = 0
    renamed = False
    while index < len(lines):
        line = lines[index]
        where = f"{source}:{index + 1}"

        if not renamed:
            header = re.match(r"^(\s*library\s*\(\s*)(\S+?)(\s*\)\s*\{.*)$", line)
            if header:
                if name_from not in header.group(2):
                    raise LibertyError(f"{where}: library name {header.group(2)} lacks {name_from}")
                line = header.group(1) + header.group(2).replace(name_from, name_to, 1) + header.group(3)
                renamed = True

        group = GROUP_START.match(line)
        if group:
            stack.append(group.group(1))
            if group.group(1) in DELAY_GROUPS:
                opened += 1
            out.append(line)
            index += 1
            continue

        if stack and stack[-1] in DELAY_GROUPS and VALUES_START.match(line):
            new, index = scale_values(lines, index, scale, where)
            out.extend(new)
            scaled += 1
            continue

        if re.match(r"^\s*\}\s*$", line) and stack:
            stack.pop()
        out.append(line)
        index += 1

    if not renamed:
        raise LibertyError(f"{source}: no library header")
    if scaled == 0:
        raise LibertyError(f"{source}: no cell_rise or cell_fall table was scaled")
    if scaled != opened:
        raise LibertyError(f"{source}: {opened} delay groups but {scaled} tables scaled")
    return "\n".join(out), scaled


def find_source(kit, group, flavour):
    pattern = f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"
    found = sorted(p for p in kit.glob(pattern) if p.name.endswith((".lib", ".lib.gz")))
    if len(found) != 1:
        raise LibertyError(f"{kit}/{pattern}: expected one file, found {len(found)}")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="Derive the SS_EOL Liberty from the kit's SS files.")
    parser.add_argument("--kit", help="folder of the kit's NLDM Liberty (default $FLOW_HOME/platforms/asap7/lib/NLDM)")
    parser.add_argument("--out", default="build/lib/SS_EOL", help="output folder")
    parser.add_argument("--scale", type=float, default=1.04, help="factor on cell delays")
    parser.add_argument("--flavours", nargs="+", default=FLAVOURS)
    parser.add_argument("--groups", nargs="+", default=GROUPS)
    parser.add_argument("files", nargs="*", help="single SS files to derive instead of the kit's set")
    args = parser.parse_args()

    if args.scale <= 1.0:
        fail(f"scale {args.scale} does not slow the cells")

    if args.files:
        sources = [Path(name) for name in args.files]
    else:
        if args.kit:
            kit = Path(args.kit)
        elif os.environ.get("FLOW_HOME"):
            kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
        else:
            fail("FLOW_HOME is not set and no --kit was given")
        if not kit.is_dir():
            fail(f"{kit}: no such folder")
        try:
            sources = [find_source(kit, group, flavour) for flavour in args.flavours for group in args.groups]
        except LibertyError as error:
            fail(str(error))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    total = 0
    for source in sources:
        if not source.is_file():
            fail(f"{source}: no such file")
        name = source.name[:-3] if source.name.endswith(".gz") else source.name
        if "_SS_" not in name:
            fail(f"{source}: not an SS file")
        target = out / name.replace("_SS_", "_SS_EOL_", 1)
        try:
            text, scaled = derive(read_text(source), args.scale, source, "_SS_", "_SS_EOL_")
        except LibertyError as error:
            fail(str(error))
        partial = target.with_suffix(".tmp")
        partial.write_text(text, encoding="ascii")
        partial.replace(target)
        print(f"{target}: {scaled} delay tables scaled by {args.scale}")
        total += scaled
    print(f"derive_eol_lib: {len(sources)} files, {total} tables")


if __name__ == "__main__":
    main()
