#!/usr/bin/env python3
# ============================================================================
# equiv_netlist.py  Netlist copy for the equivalence checker
# ============================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit(f"equiv_netlist: {message}")


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-output", action="append", default=[], metavar="PORT")
parser.add_argument("--move-input", nargs=2, metavar=("PORT", "OTHER"))
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

header = re.search(r"^\s*module\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.M | re.S)
if header is None:
    fail(f"module {arguments.top} not found in {arguments.netlist}")
end_of_module = text.find("endmodule", header.end())
if end_of_module < 0:
    fail(f"module {arguments.top} has no end")
ports = [name.strip() for name in header.group(1).split(",")]
head = text[:header.start()]
body = text[header.end():end_of_module]
tail = text[end_of_module:]

# ----------------------------------------------------------------------------
# Output ports
# ----------------------------------------------------------------------------

# A removed output keeps its net as a wire, so its drivers stay in place
for port in arguments.remove_output:
    if port not in ports:
        fail(f"{port} is not a port of {arguments.top}")
    ports.remove(port)
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
    if count != 1:
        fail(f"{port} has {count} output declarations, expected 1")
    print(f"removed output {port}")

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------

# The first cell pin on the input port is moved to the other port, which
# changes the function of exactly one gate input
if arguments.move_input:
    port, other = arguments.move_input
    for name in (port, other):
        if not re.search(r"^\s*input\s+(?:wire\s+)?" + re.escape(name) + r"\s*;", body, re.M):
            fail(f"{name} is not a one-bit input of {arguments.top}")
    connection = re.compile(r"\.(\w+)\(\s*" + re.escape(port) + r"\s*\)")
    match = connection.search(body)
    if match is None:
        fail(f"no cell pin is on {port}")
    instance = re.findall(r"^\s*\S+\s+(\S+)\s*\(", body[:match.start()], re.M)
    body = body[:match.start()] + f".{match.group(1)}({other})" + body[match.end():]
    print(f"moved pin {match.group(1)} of {instance[-1] if instance else '?'} from {port} to {other}")

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------

port_list = ",\n    ".join(ports)
with open(arguments.copy, "w") as copy:
    copy.write(f"{head}module {arguments.top} ({port_list});{body}{tail}")
