#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|\\(?P<escaped>\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<symbol>\S)",
    re.S,
)
PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
DIRECTIONS = ("input", "output", "inout")
PASS_LINE = re.compile(r"scan shift: passed, (\d+) chains, (\d+) cycles")

# cells that only pass a signal on, input A and output Y
REPEATER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")


class NetlistError(Exception):
    pass


said = []


def say(message):
    said.append(message)
    print(message, flush=True)


def fail(message):
    print(f"scan_shift: error: {message}", file=sys.stderr)
    sys.exit(1)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "escaped":
            # an escaped name of plain characters is the plain name
            kind = "name"
            if not PLAIN.match(value):
                value = "\\" + value
        yield kind, value


class Reader:
    def __init__(self, text, where):
        self.items = list(tokens(text))
        self.position = 0
        self.where = where

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position]
        return (None, None)

    def take(self):
        item = self.peek()
        if item[0] is None:
            raise NetlistError(f"{self.where}: unexpected end of text")
        self.position += 1
        return item

    def expect(self, value):
        kind, found = self.take()
        if found != value:
            raise NetlistError(f"{self.where}: expected '{value}', found '{found}' (token {self.position})")

    def name(self):
        kind, value = self.take()
        if kind != "name":
            raise NetlistError(f"{self.where}: expected a name, found '{value}' (token {self.position})")
        return value

    def skip_to(self, value):
        while self.take()[1] != value:
            pass


# port directions of the cell models
def model_pins(paths):
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            module, body = match.group(1), match.group(2)
            directions = {}
            current = None
            for kind, value in tokens(body):
                if value in DIRECTIONS:
                    current = value
                elif value in (";", ")"):
                    current = None
                elif current and kind == "name" and value not in ("logic", "wire", "reg", "signed", "unsigned"):
                    directions[value] = current
            pins[module] = directions
    return pins


def net_expression(reader):
    kind, value = reader.take()
    if value == "{":
        nets = []
        while True:
            nets.extend(net_expression(reader))
            kind, value = reader.take()
            if value == "}":
                return nets
            if value != ",":
                raise NetlistError(f"{reader.where}: '{value}' in a concatenation")
    if kind == "number":
        return [None]
    if kind != "name":
        raise NetlistError(f"{reader.where}: '{value}' is not a net")
    if reader.peek()[1] == "[":
        reader.take()
        index = reader.take()[1]
        if reader.peek()[1] == ":":
            raise NetlistError(f"{reader.where}: part-select of {value} is not read")
        reader.expect("]")
        return [f"{value}[{index}]"]
    return [value]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.assigns = []
        reader = Reader(Path(path).read_text(), path)
        modules = 0
        while reader.peek()[0] is not None:
            reader.expect("module")
            modules += 1
            if modules > 1:
                raise NetlistError(f"{path}: more than one module, a flat netlist is needed")
            self.top = reader.name()
            reader.skip_to(";")
            self.read_body(reader)
        self.bits = port_bits(self)

    def read_body(self, reader):
        while True:
            kind, value = reader.take()
            if value == "endmodule":
                return
            if value in DIRECTIONS or value == "wire":
                width = None
                if reader.peek()[1] == "[":
                    reader.take()
                    msb = int(reader.take()[1])
                    reader.expect(":")
                    lsb = int(reader.take()[1])
                    reader.expect("]")
                    width = (msb, lsb)
                while True:
                    name = reader.name()
                    if value in DIRECTIONS:
                        self.ports[name] = (value, width)
                    separator = reader.take()[1]
                    if separator == ";":
                        break
                    if separator != ",":
                        raise NetlistError(f"{self.path}: '{separator}' in the declaration of {name}")
            elif value == "assign":
                left = net_expression(reader)
                reader.expect("=")
                right = net_expression(reader)
                reader.expect(";")
                if len(left) != 1 or len(right) != 1:
                    raise NetlistError(f"{self.path}: assign of more than one bit to {left[0]}")
                self.assigns.append((left[0], right[0]))
            elif kind == "name":
                self.read_instance(reader, value)
            else:
                raise NetlistError(f"{self.path}: '{value}' where a statement should start")

    def read_instance(self, reader, master):
        name = reader.name()
        reader.expect("(")
        pins = {}
        while True:
            kind, value = reader.take()
            if value == ")":
                break
            if value == ",":
                continue
            if value != ".":
                raise NetlistError(f"{self.path}: {name} connects pins by order")
            pin = reader.name()
            reader.expect("(")
            if reader.peek()[1] == ")":
                nets = []
            else:
                nets = net_expression(reader)
            reader.expect(")")
            pins[pin] = nets
        reader.expect(";")
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (master, pins)


class Connectivity:
    def __init__(self, netlist, pins):
        self.netlist = netlist
        self.loads = {}
        self.driver = {}
        for name, (master, connections) in netlist.instances.items():
            if master not in pins:
                raise NetlistError(f"no model for {master} (instance {name})")
            directions = pins[master]
            for pin, nets in connections.items():
                if pin not in directions:
                    raise NetlistError(f"{master} has no pin {pin} (instance {name})")
                for net in nets:
                    if net is None:
                        continue
                    if directions[pin] == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        # an assign hands its right side to its left side, like a buffer
        for left, right in netlist.assigns:
            if right is not None:
                self.loads.setdefault(right, []).append(("assign", left))
                self.driver[left] = ("assign", right)

    def master(self, name):
        return self.netlist.instances[name][0]

    def net(self, name, pin):
        nets = self.netlist.instances[name][1].get(pin, [])
        if len(nets) != 1 or nets[0] is None:
            return None
        return nets[0]

    # scan inputs and scan outputs that a net reaches through repeaters
    def scan_targets(self, net, inverted):
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "assign":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverted))
                    pending.append((pin, inverted))
                    continue
                master = self.master(name)
                if REPEATER.match(master) and pin == "A":
                    output = self.net(name, "Y")
                    if output is not None:
                        pending.append((output, inverted ^ bool(INVERTER.match(master))))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inverted))
            # a port bit can also be the net itself
            if net.startswith("scan_out[") and self.netlist.bits.get(net) == "output":
                found.append(("port", net, inverted))
        unique = {}
        for kind, name, inverted in found:
            unique[(kind, name)] = inverted
        return [(kind, name, inverted) for (kind, name), inverted in unique.items()]

    # clock port behind a clock pin, and whether the path inverts
    def clock_source(self, net, cache):
        path = []
        inverted = False
        while net not in cache:
            path.append((net, inverted))
            if self.netlist.bits.get(net) == "input":
                cache[net] = (net, False)
                break
            driver = self.driver.get(net)
            if driver is None:
                raise NetlistError(f"clock net {net} has no driver")
            name, pin = driver
            if name == "assign":
                net = pin
                continue
            master = self.master(name)
            if CLOCK_GATE.match(master):
                net = self.net(name, "CLK")
            elif REPEATER.match(master):
                inverted ^= bool(INVERTER.match(master))
                net = self.net(name, "A")
            else:
                raise NetlistError(f"clock net {net} is driven by {master} {name}")
            if net is None:
                raise NetlistError(f"{master} {name} in a clock path has no input net")
        port, tail = cache[net]
        total = inverted ^ tail
        for step, at in path:
            cache[step] = (port, total ^ at)
        return cache[path[0][0]] if path else cache[net]


def port_bits(netlist):
    bits = {}
    for name, (direction, width) in netlist.ports.items():
        if width is None:
            bits[name] = direction
        else:
            msb, lsb = width
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def trace_chains(netlist, connectivity):
    count = 0
    while f"scan_in[{count}]" in netlist.bits:
        count += 1
    if count == 0:
        raise NetlistError("no scan_in ports")
    if f"scan_out[{count - 1}]" not in netlist.bits or f"scan_out[{count}]" in netlist.bits:
        raise NetlistError(f"{count} scan_in ports and a different number of scan_out ports")

    chains = []
    on_chain = {}
    clock_cache = {}
    for chain in range(count):
        where = f"chain {chain} (scan_in[{chain}])"
        flops = []
        net = f"scan_in[{chain}]"
        inverted = False
        while True:
            targets = connectivity.scan_targets(net, inverted)
            if len(targets) != 1:
                names = ", ".join(name for _, name, _ in targets) or "nothing"
                last = flops[-1] if flops else f"scan_in[{chain}]"
                raise NetlistError(f"{where}: after {len(flops)} flops, {last} reaches {names}")
            kind, name, inverted = targets[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise NetlistError(f"{where}: ends at {name}")
                break
            if name in on_chain:
                raise NetlistError(f"{where}: {name} is already on chain {on_chain[name]}")
            on_chain[name] = chain
            flops.append(name)
            # the flop stores its scan input and shows the complement on QN
            net = connectivity.net(name, "QN")
            if net is None:
                raise NetlistError(f"{where}: {name} has no QN net")
            inverted = not inverted

        clocks = set()
        for flop in flops:
            clock, clock_inverted = connectivity.clock_source(connectivity.net(flop, "CLK"), clock_cache)
            if clock_inverted:
                raise NetlistError(f"{where}: {flop} is clocked by an inverted {clock}")
            clocks.add(clock)
        if len(clocks) != 1:
            raise NetlistError(f"{where}: flops on clocks {', '.join(sorted(clocks))}")
        chains.append({
            "index": chain,
            "clock": clocks.pop(),
            "flops": flops,
            "polarity": int(inverted),
        })

    off_chain = [name for name, (master, _) in netlist.instances.items()
                 if SCAN_FLOP.match(master) and name not in on_chain]
    if off_chain:
        raise NetlistError(f"{len(off_chain)} scan flops on no chain: {', '.join(off_chain[:4])}")
    return chains


# kit models, one copy a flavour, less the cells that the project models itself
def copy_models(kit_dir, own_models, out_dir, flavours):
    own = set()
    for path in own_models:
        own.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    sources = sorted(Path(kit_dir).glob("asap7sc7p5t_*.v")) + [Path(kit_dir) / "empty.v"]
    if len(sources) < 2 or not sources[-1].exists():
        raise NetlistError(f"no cell models in {kit_dir}")
    out_dir.mkdir(parents=True, exist_ok=True)
    written = []
    for source in sources:
        text = source.read_text()
        if "_ASAP7_75t_R" not in text:
            raise NetlistError(f"{source} holds no RVT cells")
        for flavour in flavours:
            copy = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")

            def drop(match):
                return "" if match.group(1) in own else match.group(0)
            copy = re.sub(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", drop, copy, flags=re.M | re.S)
            target = out_dir / f"{source.stem}_{flavour}.v"
            target.write_text(copy)
            written.append(target)
    return written


def break_netlist(source, target, netlist, chains, kind, chain_index):
    chain = chains[chain_index]
    middle = len(chain["flops"]) // 2
    text = Path(source).read_text()

    def instance_span(name):
        master = netlist.instances[name][0]
        escaped = name if PLAIN.match(name) else name + " "
        match = re.search(r"^\s*%s\s+%s\s*\(" % (re.escape(master), re.escape(escaped)), text, re.M)
        if match is None:
            raise NetlistError(f"cannot find instance {name} in {source}")
        return match.start(), text.index(";", match.end())

    def pin_text(name, pin):
        start, end = instance_span(name)
        match = re.search(r"\.%s\(([^()]*)\)" % pin, text[start:end])
        if match is None:
            raise NetlistError(f"{name} has no pin {pin}")
        return start + match.start(1), start + match.end(1), match.group(1)

    if kind == "tie-se":
        flop = chain["flops"][middle]
        start, end, _ = pin_text(flop, "SE")
        text = text[:start] + "1'b0" + text[end:]
        note = f"SE of {flop} (flop {middle} of chain {chain_index}) tied to 0"
        touched = [flop]
    elif kind == "swap-si":
        first, second = chain["flops"][middle], chain["flops"][middle + 2]
        a_start, a_end, a_net = pin_text(first, "SI")
        b_start, b_end, b_net = pin_text(second, "SI")
        if a_start > b_start:
            a_start, a_end, a_net, b_start, b_end, b_net = b_start, b_end, b_net, a_start, a_end, a_net
        text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
        note = f"SI of {first} and {second} (flops {middle} and {middle + 2} of chain {chain_index}) swapped"
        touched = [first, second]
    else:
        raise NetlistError(f"no fault {kind}")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    return note, touched


def pattern_plan(chains, margin):
    longest = max(len(chain["flops"]) for chain in chains)
    # 0011 until every chain is full, then a single one whose cycle differs
    # from chain to chain, so that a length, polarity or crossed chain shows
    fill = longest + margin
    walk = [fill + 2 + chain["index"] * 2 for chain in chains]
    cycles = max(walk) + longest + margin
    return fill, walk, cycles


def write_harness(path, netlist, chains, fill, walk, cycles):
    held = {"scan_mode": 1, "scan_en": 1, "core_rst_n": 1, "presetn": 1}
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for name, (direction, width) in netlist.ports.items():
        bits = "" if width is None else f" [{width[0]}:{width[1]}]"
        if direction == "input":
            lines.append(f"  logic{bits} {name};")
        else:
            lines.append(f"  wire{bits} {name};")
        connections.append(f"    .{name}({name})")
    count = len(chains)
    lines += [
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int FILL = {fill};",
        f"  localparam int CYCLES = {cycles};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(chain["flops"])) for chain in chains) + "};",
        "  localparam bit POLARITY [CHAINS] = '{" + ", ".join(str(chain["polarity"]) for chain in chains) + "};",
        "  localparam int WALK [CHAINS] = '{" + ", ".join(str(cycle) for cycle in walk) + "};",
        "  localparam string NAME [CHAINS] = '{" + ", ".join(
            f'"chain {chain["index"]} ({chain["clock"]}, {len(chain["flops"])} flops)"' for chain in chains) + "};",
        "",
        "  int errors [CHAINS];",
        "  int first_error [CHAINS];",
        "",
        f"  {netlist.top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  function automatic logic pattern(int chain, int cycle);",
        "    if (cycle < 0) begin",
        "      return 1'bx;",
        "    end",
        "    if (cycle < FILL) begin",
        "      return cycle % 4 >= 2;",
        "    end",
        "    return cycle == WALK[chain];",
        "  endfunction",
        "",
        "  initial begin",
    ]
    for name, (direction, width) in netlist.ports.items():
        if direction == "input" and name not in ("core_clk", "pclk", "scan_in"):
            lines.append(f"    {name} = {held.get(name, 0)};")
    lines += [
        "    core_clk = 0;",
        "    pclk = 0;",
        "    scan_in = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      errors[chain] = 0;",
        "    end",
        "",
        "    // shift on both clocks together at the 10 ns shift period",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        scan_in[chain] = pattern(chain, cycle);",
        "      end",
        "      #4;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        logic expected;",
        "        if (cycle < LENGTH[chain]) begin",
        "          continue;",
        "        end",
        "        expected = pattern(chain, cycle - LENGTH[chain]) ^ POLARITY[chain];",
        "        if (scan_out[chain] !== expected) begin",
        "          if (errors[chain] < 3) begin",
        "            $display(\"scan shift: %s: cycle %0d, scan_out[%0d] is %b, expected %b\",",
        "                     NAME[chain], cycle, chain, scan_out[chain], expected);",
        "          end",
        "          if (errors[chain] == 0) begin",
        "            first_error[chain] = cycle;",
        "          end",
        "          errors[chain]++;",
        "        end",
        "      end",
        "      #1;",
        "      core_clk = 1;",
        "      pclk = 1;",
        "      #5;",
        "      core_clk = 0;",
        "      pclk = 0;",
        "    end",
        "",
        "    begin",
        "      int failed;",
        "      failed = 0;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (errors[chain] > 0) begin",
        "          $error(\"scan shift: %s failed: %0d of %0d cycles wrong, first at cycle %0d\",",
        "                 NAME[chain], errors[chain], CYCLES - LENGTH[chain], first_error[chain]);",
        "          failed++;",
        "        end",
        "      end",
        "      if (failed == 0) begin",
        "        $display(\"scan shift: passed, %0d chains, %0d cycles\", CHAINS, CYCLES);",
        "      end",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def run(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    for path in [args.netlist, args.kit_models] + args.model:
        if not Path(path).exists():
            raise NetlistError(f"{path} does not exist")
    models = [Path(path) for path in args.model]
    cell_dir = out / "cells"
    cell_models = copy_models(args.kit_models, models, cell_dir, args.flavour)
    pins = model_pins(cell_models + models)

    netlist = Netlist(args.netlist)
    connectivity = Connectivity(netlist, pins)
    chains = trace_chains(netlist, connectivity)

    if args.fault:
        target = out / "bad" / Path(args.netlist).name
        note, args.touched = break_netlist(args.netlist, target, netlist, chains, args.fault, args.fault_chain)
        say(f"scan_shift: bad input: {note}")
        netlist = Netlist(target)
        connectivity = Connectivity(netlist, pins)
        chains = trace_chains(netlist, connectivity)
        args.netlist = str(target)

    report = out / "chains.txt"
    with open(report, "w") as handle:
        handle.write("chain clock flops polarity first last\n")
        for chain in chains:
            handle.write(f"{chain['index']} {chain['clock']} {len(chain['flops'])} "
                         f"{'inverted' if chain['polarity'] else 'true'} {chain['flops'][0]} {chain['flops'][-1]}\n")
    by_clock = {}
    for chain in chains:
        by_clock.setdefault(chain["clock"], []).append(len(chain["flops"]))
    for clock, lengths in sorted(by_clock.items()):
        say(f"scan_shift: {clock}: {len(lengths)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain")
    say(f"scan_shift: netlist read and chains traced in {time.time() - started:.0f} s")

    fill, walk, cycles = pattern_plan(chains, args.margin)
    harness = out / "scan_shift_tb.sv"
    write_harness(harness, netlist, chains, fill, walk, cycles)
    files = out / "files.f"
    files.write_text("\n".join(str(Path(path).resolve()) for path in cell_models + models + [Path(args.netlist), harness]) + "\n")

    command = shlex.split(args.simulator) + [str(files)]
    log = out / "sim.log"
    say(f"scan_shift: simulating {cycles} cycles, log in {log}")
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        say(f"scan_shift: the simulation ran past {args.timeout} s")
        return 1
    except OSError as error:
        say(f"scan_shift: the simulator did not start: {error}")
        return 1
    elapsed = time.time() - started

    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("scan shift:") or "scan shift:" in line:
            say(line.strip())
    passed = PASS_LINE.search(text)
    if result.returncode != 0 or passed is None or int(passed.group(1)) != len(chains):
        say(f"scan_shift: FAIL (exit {result.returncode}, {elapsed:.0f} s of simulation)")
        if passed is None and "scan shift:" not in text:
            say("\n".join(text.splitlines()[-20:]))
        return 1
    say(f"scan_shift: PASS, {len(chains)} chains in {elapsed:.0f} s of simulation")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist and simulate a shift through each.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="model of a macro or a cell, once a file")
    parser.add_argument("--flavour", action="append", default=[], help="cell flavour suffix (R, L, SL)")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=int, default=8, help="cycles shifted beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--fault", choices=["tie-se", "swap-si"], help="check a broken copy of the netlist")
    parser.add_argument("--fault-chain", type=int, default=5)
    parser.add_argument("--expect-failure", action="store_true",
                        help="pass only when the broken copy fails, naming the broken chain")
    args = parser.parse_args()
    if not args.simulator.strip():
        fail("no simulator command")
    if not args.flavour:
        args.flavour = ["R", "L", "SL"]
    if args.expect_failure and not args.fault:
        fail("--expect-failure needs --fault")
    args.touched = []
    try:
        status = run(args)
    except NetlistError as error:
        say(f"scan_shift: error: {error}")
        status = 1
    if not args.expect_failure:
        sys.exit(status)
    if not args.touched:
        say("scan_shift: no broken copy was made")
        sys.exit(1)
    if status == 0:
        say("scan_shift: the broken copy passed, so the check misses this fault")
        sys.exit(1)
    named = re.compile(r"chain %d\b" % args.fault_chain)
    if not any(named.search(line) or any(flop in line for flop in args.touched) for line in said):
        say(f"scan_shift: the broken copy failed without naming chain {args.fault_chain} or its flops")
        sys.exit(1)
    say(f"scan_shift: the broken copy failed as it must")
    sys.exit(0)


if __name__ == "__main__":
    main()
