#!/usr/bin/env python3
import argparse
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import NetlistError, copy_models  # noqa: E402


def say(message):
    print(f"eco_case: {message}", flush=True)


def run_name(entry):
    return ",".join(word.lstrip("+") for word in entry.split())


# a run by its full name (test=errors,seed=8) or by its test alone (errors)
def pick_run(bench, wanted):
    found = []
    for entry in bench.get("plusargs") or []:
        words = entry.split()
        if run_name(entry) == wanted or f"+test={wanted}" in words:
            found.append(entry)
    if len(found) != 1:
        names = ", ".join(run_name(entry) for entry in bench.get("plusargs") or []) or "none"
        raise NetlistError(f"{len(found)} runs match '{wanted}' (runs: {names})")
    return found[0]


def source_list(args, design, out):
    bench = design["bench"]
    defines = list(design.get("defines") or []) + list(bench.get("defines") or [])
    lines = [f"+define+{name}" for name in defines]
    for folder in list(design.get("inc") or []) + list(bench.get("inc") or []):
        lines.append(f"+incdir+{Path(folder).resolve()}")

    if args.netlist is None:
        sources = [Path(path) for path in design["files"] + bench["files"]]
    else:
        # the kit's cells in every flavour, the project's own models, the netlist, then the bench
        models = [Path(path) for path in args.model]
        cells = copy_models(args.kit_models, models, out / "cells", args.flavour)
        taken = {path.resolve() for path in models}
        bench_files = [Path(path) for path in bench["files"] if Path(path).resolve() not in taken]
        sources = cells + models + [Path(args.netlist)] + bench_files

    missing = [str(path) for path in sources if not path.exists()]
    if missing:
        raise NetlistError(f"missing sources: {', '.join(missing)}")
    lines += [str(path.resolve()) for path in sources]
    listing = out / "files.f"
    listing.write_text("\n".join(lines) + "\n")
    return listing


def judge(text, status):
    marks = [line.strip() for line in text.splitlines() if line.startswith("BENCH")]
    errors = [line for line in marks if line.startswith("BENCH ERROR")]
    failed = [line for line in marks if line.startswith("BENCH FAIL")]
    passed = bool(marks) and marks[-1] == "BENCH PASS" and not errors and not failed and status == 0
    return passed, errors, failed


def run(args):
    design = json.loads(Path(args.design).read_text())
    if not design.get("bench"):
        raise NetlistError(f"{args.design} has no bench")
    if args.netlist is not None:
        for path in [args.netlist, args.kit_models] + args.model:
            if not Path(path).exists():
                raise NetlistError(f"{path} does not exist")
    entry = pick_run(design["bench"], args.run)
    name = run_name(entry)
    period = args.period_ns if args.period_ns is not None else design["clocks"][0]["period_ns"]
    target = args.netlist or f"the RTL of {args.design}"

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    listing = source_list(args, design, out)
    say(f"{name} on {target} at {period} ns, sources in {listing} ({time.time() - started:.0f} s)")

    command = shlex.split(args.simulator) + [str(listing)] + entry.split() + [f"+period_ns={period}"]
    (out / "sim.cmd").write_text(" ".join(shlex.quote(word) for word in command) + "\n")
    log = out / "sim.log"
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        say(f"FAIL {name}: the simulation ran past {args.timeout} s, log in {log}")
        return 1
    except OSError as error:
        say(f"FAIL {name}: the simulator did not start: {error}")
        return 1
    elapsed = time.time() - started

    text = log.read_text(errors="replace")
    passed, errors, failed = judge(text, status)
    # the first errors and the last, where a later case shows its own
    shown = errors if len(errors) <= 10 else errors[:4] + errors[-6:]
    for line in shown + failed:
        say(line)
    if passed:
        say(f"PASS {name} on {target}, {elapsed:.0f} s of simulation")
        return 0
    if not errors and not failed:
        for line in text.splitlines()[-15:]:
            say(f"| {line}")
    say(f"FAIL {name} on {target} (exit {status}, {len(errors)} bench errors), {elapsed:.0f} s of simulation, log in {log}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Run one run of a design's testbench on its RTL or on a netlist.")
    parser.add_argument("--design", required=True, help="design description with the bench and its runs")
    parser.add_argument("--run", required=True, help="a run's name (test=errors,seed=8) or its test (errors)")
    parser.add_argument("--netlist", help="flat netlist that stands in for the RTL")
    parser.add_argument("--kit-models", help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="model of a macro or a cell, once a file")
    parser.add_argument("--flavour", action="append", default=[], help="cell flavour suffix (R, L, SL)")
    parser.add_argument("--period-ns", type=float, help="core period, by default the design's first clock")
    parser.add_argument("--simulator", required=True, help="command that takes a file list, then the plusargs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=5400)
    args = parser.parse_args()
    if not args.simulator.strip():
        say("FAIL: no simulator command")
        sys.exit(1)
    if args.netlist is not None and args.kit_models is None:
        say("FAIL: a netlist needs --kit-models")
        sys.exit(1)
    if not args.flavour:
        args.flavour = ["R", "L", "SL"]
    try:
        status = run(args)
    except (NetlistError, KeyError, ValueError, OSError) as error:
        say(f"FAIL: {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
