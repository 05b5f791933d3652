#!/usr/bin/env python3
"""Proof that no output of the block follows core_rst_n within a cycle in functional mode.

Elaborates the RTL with Yosys, ties scan_mode to 0 as the functional
constraints do, and walks the combinational fan-out of core_rst_n through
the flattened netlist. Registers, memories, latches and cells without a
definition (macros, clock gates) end the walk. The proof fails when the walk
reaches an output port, or when the reset reaches no register at all, which
would mean that the netlist was not read as intended.
"""
import argparse
import json
import subprocess
import sys
from pathlib import Path

SEQUENTIAL = ("$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
              "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr",
              "$memwr_v2", "$meminit", "$meminit_v2", "$ff")


def fail(message):
    sys.exit(f"reset_paths: FAIL {message}")


def elaborate(design, libs, out, tie):
    files = " ".join(design["files"])
    script = [f"read_liberty -lib {lib}" for lib in libs]
    script += [f"read_slang -D SYNTHESIS --top {design['top']} {files}", f"hierarchy -top {design['top']}", "proc",
               "flatten"]
    if tie:
        script += ["delete -input w:scan_mode", "connect -set scan_mode 1'b0"]
    script += ["opt_expr", "opt_clean", "opt -fast", f"write_json {out / 'netlist.json'}"]
    (out / "elaborate.ys").write_text("\n".join(script) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", str(out / "elaborate.log"), str(out / "elaborate.ys")],
                         capture_output=True, text=True)
    if run.returncode != 0:
        fail(f"Yosys stopped ({run.returncode}): {run.stderr.strip()[-400:]}")
    return json.loads((out / "netlist.json").read_text())


def walk(netlist, top, start):
    module = netlist["modules"].get(top)
    if module is None:
        fail(f"no module {top} in the netlist")
    ports = module["ports"]
    if start not in ports:
        fail(f"no port {start}")
    outputs = {bit: name for name, port in ports.items() if port["direction"] == "output"
               for bit in port["bits"] if isinstance(bit, int)}
    fanout = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {name} ({cell['type']}) has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        fanout.setdefault(bit, []).append(name)
    reached_outputs = set()
    stops = set()
    seen = set()
    queue = [bit for bit in ports[start]["bits"] if isinstance(bit, int)]
    while queue:
        bit = queue.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in outputs:
            reached_outputs.add(outputs[bit])
        for name in fanout.get(bit, []):
            cell = module["cells"][name]
            kind = cell["type"]
            if kind in SEQUENTIAL or not kind.startswith("$"):
                stops.add(f"{name} ({kind})")
                continue
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    queue.extend(bit for bit in bits if isinstance(bit, int))
    return reached_outputs, stops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description (design.json)")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of a cell without RTL, as a blackbox")
    parser.add_argument("--free-scan-mode", action="store_true", help="leave scan_mode free (a bad input: must fail)")
    parser.add_argument("--out", required=True, help="work folder")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = elaborate(design, args.lib, out, not args.free_scan_mode)
    outputs, stops = walk(netlist, design["top"], "core_rst_n")
    if not stops:
        fail("core_rst_n reaches no register")
    for stop in sorted(stops):
        print(f"reset_paths: core_rst_n ends at {stop}")
    if outputs:
        fail(f"core_rst_n reaches {len(outputs)} outputs within a cycle: {', '.join(sorted(outputs)[:8])}")
    print(f"reset_paths: PASS no output follows core_rst_n within a cycle with scan_mode at 0 "
          f"({len(stops)} cells end the walk)")


if __name__ == "__main__":
    main()
