#!/usr/bin/env python3
import argparse
import io
import json
import re
import shlex
import subprocess
import sys
import tarfile
import time
from pathlib import Path

# clock pin and access strobe of each macro port
PORTS = {
    "fakeram7_64x256": [("clk", "ce_in")],
    "fakeregfile_128x64": [("rclk", "ren_in"), ("wclk", "wen_in")],
}

PIN_LINE = re.compile(r"^DUTY_PIN (\S+) (\S+) (\d+) (\d+)$")
CYCLE_LINE = re.compile(r"^DUTY_CYCLES (\S+) (\d+)$")


class DutyError(Exception):
    pass


def say(message):
    print(f"macro_duty: {message}", flush=True)


def monitor_text(top, clock):
    lines = [
        "module duty_pin_probe #(parameter string PIN = \"clk\") (input logic clk, input logic access);",
        "  longint unsigned edges = 0;",
        "  longint unsigned accesses = 0;",
        "",
        "  always @(posedge clk) begin",
        "    edges++;",
        "    if (access === 1'b1) accesses++;",
        "  end",
        "",
        "  final $display(\"DUTY_PIN %m %s %0d %0d\", PIN, accesses, edges);",
        "endmodule",
        "",
        "module duty_cycle_probe (input logic clk);",
        "  longint unsigned cycles = 0;",
        "",
        "  always @(posedge clk) cycles++;",
        "",
        "  final $display(\"DUTY_CYCLES %m %0d\", cycles);",
        "endmodule",
        "",
        f"bind {top} duty_cycle_probe u_duty_cycles (.clk({clock}));",
    ]
    for macro, ports in PORTS.items():
        for pin, strobe in ports:
            lines.append(f"bind {macro} duty_pin_probe #(.PIN(\"{pin}\")) u_duty_{pin} (.clk({pin}), .access({strobe}));")
    return "\n".join(lines) + "\n"


# rtl, bench and design files of a commit, unpacked under build/
def unpack(revision, folder):
    archive = subprocess.run(["git", "archive", "--format=tar", revision, "rtl", "tb", "design.json", "design_1ghz.json"],
                             capture_output=True)
    if archive.returncode != 0:
        raise DutyError(f"git archive {revision} failed: {archive.stderr.decode(errors='replace').strip()}")
    folder.mkdir(parents=True, exist_ok=True)
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        tar.extractall(folder, filter="data")
    commit = subprocess.run(["git", "rev-parse", "--short", revision], capture_output=True, text=True, check=True)
    return commit.stdout.strip()


def source_list(design, root, monitor, out):
    bench = design["bench"]
    lines = [f"+define+{name}" for name in list(design.get("defines") or []) + list(bench.get("defines") or [])]
    for folder in list(design.get("inc") or []) + list(bench.get("inc") or []):
        lines.append(f"+incdir+{(root / folder).resolve()}")
    sources = [root / path for path in design["files"] + bench["files"]]
    missing = [str(path) for path in sources if not path.exists()]
    if missing:
        raise DutyError(f"missing sources: {', '.join(missing)}")
    lines += [str(path.resolve()) for path in sources] + [str(monitor.resolve())]
    listing = out / "files.f"
    listing.write_text("\n".join(lines) + "\n")
    return listing


def workload_entry(bench, wanted):
    found = [entry for entry in bench.get("plusargs") or [] if ",".join(word.lstrip("+") for word in entry.split()) == wanted]
    if len(found) != 1:
        raise DutyError(f"{len(found)} runs of the bench are named {wanted}")
    return found[0]


def read_counts(text, bench_top):
    pins = []
    cycles = []
    for line in text.splitlines():
        line = line.strip()
        if match := PIN_LINE.match(line):
            path, pin, accesses, edges = match.groups()
            instance = path.rsplit(".", 1)[0].removeprefix(f"{bench_top}.dut.")
            pins.append((instance, pin, int(accesses), int(edges)))
        elif match := CYCLE_LINE.match(line):
            cycles.append(int(match.group(2)))
    if len(cycles) != 1 or cycles[0] == 0:
        raise DutyError(f"expected one core cycle count above 0, found {cycles}")
    return pins, cycles[0]


def rst_table(rows, cycles, title):
    lines = [
        f".. list-table:: {title}",
        "   :header-rows: 1",
        "",
        "   * - Instance",
        "     - Pin",
        "     - Access cycles",
        "     - Pin edges",
        "     - Duty",
    ]
    for instance, pin, accesses, edges in rows:
        lines += [f"   * - ``{instance}``", f"     - ``{pin}``", f"     - {accesses}", f"     - {edges}",
                  f"     - {accesses / cycles:.3f}"]
    lines.append("")
    lines.append(f"Workload cycles: {cycles}.")
    return "\n".join(lines) + "\n"


def run(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    root = Path(".")
    label = "the worktree"
    if args.revision:
        root = out / "src"
        label = unpack(args.revision, root)
    design_path = root / args.design
    design = json.loads(design_path.read_text())
    bench = design.get("bench")
    if not bench:
        raise DutyError(f"{design_path} has no bench")
    entry = workload_entry(bench, args.run)
    period = design["clocks"][0]["period_ns"]
    clock = design["clocks"][0]["port"]

    # monitor bound into the macro models
    for macro in PORTS:
        if macro not in (design.get("macros") or []):
            raise DutyError(f"{macro} is not a macro of {design_path}")
    monitor = out / "duty_monitor.sv"
    monitor.write_text(monitor_text(design["top"], clock))
    listing = source_list(design, root, monitor, out)

    command = shlex.split(args.simulator) + [str(listing)] + entry.split() + [f"+period_ns={period}"]
    (out / "sim.cmd").write_text(" ".join(shlex.quote(word) for word in command) + "\n")
    log = out / "sim.log"
    say(f"{args.run} on the RTL of {label} at {period} ns")
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise DutyError(f"the simulation ran past {args.timeout} s, log in {log}")
    except OSError as error:
        raise DutyError(f"the simulator did not start: {error}")
    elapsed = time.time() - started

    text = log.read_text(errors="replace")
    marks = [line.strip() for line in text.splitlines() if line.startswith("BENCH")]
    if result.returncode != 0 or not marks or marks[-1] != "BENCH PASS" or len(set(marks)) != 1:
        for line in text.splitlines()[-15:]:
            say(f"| {line}")
        raise DutyError(f"the run did not pass (exit {result.returncode}), log in {log}")

    pins, cycles = read_counts(text, bench["top"])
    expected = {pin for ports in PORTS.values() for pin, _ in ports}
    if not pins or {pin for _, pin, _, _ in pins} != expected:
        raise DutyError(f"pin counts missing from {log}: found {sorted({pin for _, pin, _, _ in pins})}")
    pins.sort()

    report = [f"{'instance':56} {'pin':5} {'access':>7} {'cycles':>7} {'duty':>6} {'edges':>7}"]
    for instance, pin, accesses, edges in pins:
        report.append(f"{instance:56} {pin:5} {accesses:7d} {cycles:7d} {accesses / cycles:6.3f} {edges:7d}")
    (out / "duty.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if args.table:
        Path(args.table).write_text(rst_table(pins, cycles, f"Macro clock pins, {args.run} at {period} ns, {label}"))
    say(f"{len(pins)} pins over {cycles} core cycles, {elapsed:.0f} s of simulation")


def main():
    parser = argparse.ArgumentParser(description="Count the cycles in which each macro port reads or writes on the workload run.")
    parser.add_argument("--design", default="design.json", help="design description, relative to the sources")
    parser.add_argument("--revision", help="commit whose rtl/ and tb/ are simulated instead of the worktree's")
    parser.add_argument("--run", default="test=workload,seed=1", help="the bench run, by its name")
    parser.add_argument("--simulator", required=True, help="command that takes a file list, then the plusargs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", help="also write the counts as a reStructuredText table")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    try:
        if not args.simulator.strip():
            raise DutyError("no simulator command")
        run(args)
    except (DutyError, KeyError, ValueError, OSError, subprocess.CalledProcessError) as error:
        say(f"FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
