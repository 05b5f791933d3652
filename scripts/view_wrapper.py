#!/usr/bin/env python3
"""Top level for reading the block's timing models back.

Writes a module rxb_top whose ports connect straight to an instance of rxb,
with the ports of rxb taken from the routed netlist, and its constraints
taken from the block's written SDC. The port delays stay as the block's SDC
gives them, without the reference pin, because the top has no registers.
The top keeps the block's global derates for its own cells and wires. The
models carry the block's derates already, so the top sets those of the
instance of rxb to 1, and the derates on the macros' library cells, which
name cells inside the block, are left out.
"""

import argparse
import re
import sys

KEEP = {"current_design", "set_timing_derate", "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
        "set_output_delay", "set_load", "set_driving_cell", "set_drive", "set_case_analysis", "set_max_delay",
        "set_false_path", "set_max_transition"}
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_][\w$]*)\s*;")
REFERENCE = re.compile(r"\s-reference_pin\s+\[get_pins\s+\{[^}]*\}\]")


def ports(netlist):
    found = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if re.match(r"^\s*module\s+rxb\b", line):
                inside = True
            elif inside and re.match(r"^\s*endmodule\b", line):
                break
            elif inside:
                match = PORT.match(line)
                if match:
                    direction, _, high, low, name = match.groups()
                    found.append((direction, name, None if high is None else (int(high), int(low))))
                elif re.match(r"^\s*(wire|reg)\b|^\s*[A-Za-z_]\w*\s+\S+\s*\(", line):
                    break
    if not found:
        raise ValueError(f"no port of module rxb in {netlist}")
    return found


def commands(sdc):
    text = open(sdc).read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True, help="the block's SDC as write_sdc gave it")
    parser.add_argument("--verilog-out", required=True)
    parser.add_argument("--sdc-out", required=True)
    args = parser.parse_args()

    found = ports(args.netlist)
    declarations = []
    for direction, name, width in found:
        bits = "" if width is None else f" [{width[0]}:{width[1]}]"
        declarations.append(f"  {direction}{bits} {name}")
    connections = [f"    .{name}({name})" for _, name, _ in found]
    with open(args.verilog_out, "w") as handle:
        handle.write("module rxb_top (\n" + ",\n".join(declarations) + "\n);\n\n")
        handle.write("  rxb u_rxb (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")

    kept = {}
    dropped = {}
    lines = []
    for number, line in commands(args.sdc):
        command = line.split()[0]
        if command == "set_timing_derate" and "get_lib_cells" in line:
            dropped[command] = dropped.get(command, 0) + 1
            continue
        if command not in KEEP:
            print(f"view_wrapper: {args.sdc} line {number}: command {command} is neither kept nor dropped",
                  file=sys.stderr)
            return 1
        if "get_pins" in REFERENCE.sub("", line) or "get_cells" in line or "get_nets" in line:
            print(f"view_wrapper: {args.sdc} line {number} names an object inside the block: {line[:120]}",
                  file=sys.stderr)
            return 1
        if command == "current_design":
            line = "current_design rxb_top"
        lines.append(REFERENCE.sub("", line))
        kept[command] = kept.get(command, 0) + 1
    if not kept.get("set_input_delay") or not kept.get("set_output_delay"):
        print(f"view_wrapper: no port delays in {args.sdc}", file=sys.stderr)
        return 1
    if not kept.get("set_timing_derate"):
        print(f"view_wrapper: no derates in {args.sdc}", file=sys.stderr)
        return 1
    lines += ["", "# the models carry the block's derates"]
    lines += [f"set_timing_derate -cell_delay -{side} 1.0 [get_cells u_rxb]" for side in ("early", "late")]
    with open(args.sdc_out, "w") as handle:
        handle.write(f"# from {args.sdc} by scripts/view_wrapper.py: reference pins and the macros' derates left out\n")
        handle.write("\n".join(lines) + "\n")
    summary = ", ".join(f"{name} {count}" for name, count in sorted(kept.items()))
    print(f"view_wrapper: {len(found)} ports; kept {summary}; dropped "
          + (", ".join(f"{name} {count}" for name, count in sorted(dropped.items())) or "nothing"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
