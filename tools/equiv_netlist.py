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
parser.add_argument("--move-pin", nargs=3, metavar=("OUTPUT", "PIN", "OTHER"))
parser.add_argument("--spare-registers", metavar="REPORT",
                    help="spare flops of an ECO and the RTL registers that they hold, one a line")
parser.add_argument("--ladder", metavar="LADDER", help="register ladder of the synthesis hints")
arguments = parser.parse_args()
if bool(arguments.spare_registers) != bool(arguments.ladder):
    fail("--spare-registers and --ladder go together")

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

# An input pin of the gate that drives a net at Y is moved to another net,
# for a fault inside an edit
if arguments.move_pin:
    output, pin, other = arguments.move_pin
    if not re.search(r"^\s*wire\s+" + re.escape(other) + r"\s*;", body, re.M):
        fail(f"{other} is not a one-bit wire of {arguments.top}")
    drives = [match.start() for match in re.finditer(r"\.Y\(\s*" + re.escape(output) + r"\s*\)", body)]
    if len(drives) != 1:
        fail(f"{len(drives)} gates drive {output} at Y, expected 1")
    first = body.rfind(";", 0, drives[0]) + 1
    last = body.find(";", drives[0])
    gate = body[first:last]
    gate, count = re.subn(r"\." + re.escape(pin) + r"\(\s*[^()]*?\s*\)", f".{pin}({other})", gate)
    if count != 1:
        fail(f"the gate that drives {output} has {count} pins {pin}, expected 1")
    body = body[:first] + gate + body[last:]
    print(f"moved pin {pin} of the gate that drives {output} to {other}")

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------

# A spare flop takes the instance name that synthesis gives the register it
# holds. The checker pairs registers by name first and otherwise searches
# for a relation, which it did not find for the spares within its budget.
if arguments.spare_registers:
    instances = {}
    with open(arguments.ladder) as ladder:
        for line in ladder:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 6 and fields[1] == "kept":
                instances[fields[0]] = fields[2]
    with open(arguments.spare_registers) as report:
        rows = [line.split() for line in report if line.strip()]
    for row in rows:
        spare, register = row[0], row[1]
        if register not in instances:
            fail(f"{register} of {spare} is not a kept register in {arguments.ladder}")
        name = "\\" + instances[register] + " "
        if re.search(r"\s" + re.escape(name), body):
            fail(f"{instances[register]} is already an instance of {arguments.top}")
        instance = re.compile(r"^(\s*\S+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
        body, count = instance.subn(lambda match: match.group(1) + name + match.group(2), body)
        if count != 1:
            fail(f"{spare} has {count} instances, expected 1")
        print(f"renamed {spare} to {instances[register]}")

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------

port_list = ",\n    ".join(ports)
with open(arguments.copy, "w") as copy:
    copy.write(f"{head}module {arguments.top} ({port_list});{body}{tail}")
