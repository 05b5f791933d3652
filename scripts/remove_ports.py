import argparse
import re
import sys


def fail(message):
    sys.exit(f"remove_ports: {message}")


parser = argparse.ArgumentParser(description="Copy a flat netlist with some output ports turned into plain wires.")
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True, help="output port to take off, once a port")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# module header
header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.M | re.S)
if header is None:
    fail(f"no module {args.top} in {args.netlist}")
end = text.find("endmodule", header.end())
if end < 0:
    fail(f"module {args.top} has no end")
ports = [name.strip() for name in header.group(1).split(",")]

body = text[header.end():end]
for port in args.port:
    if port not in ports:
        fail(f"{args.top} has no port {port}")
    ports.remove(port)

    # the port stays as a wire, so that its drivers and assigns still read
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
    body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
    if count != 1:
        fail(f"{port} is declared as an output {count} times")

if not ports:
    fail(f"{args.top} would have no ports left")

new_header = f"module {args.top} (" + ",\n    ".join(ports) + ");"
with open(args.out, "w") as handle:
    handle.write(text[:header.start()] + new_header + body + text[end:])
print(f"remove_ports: {', '.join(args.port)} taken off {args.top}, {len(ports)} ports left")
