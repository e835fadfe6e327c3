#!/usr/bin/env python3
# ============================================================================
# fourstate_break.py  Netlist copy with one flop fed from itself
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("instance")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.netlist).read()

# Instance statement, from its name to the closing parenthesis
name = re.escape("\\" + args.instance + " ")
match = re.search(r"\S+\s+" + name + r"\s*\((.*?)\);", text, re.S)
if not match:
    sys.exit(f"fourstate_break: no instance {args.instance} in {args.netlist}")
body = match.group(1)
output = re.search(r"\.QN\(([^)]*)\)", body)
data = re.search(r"\.D\(([^)]*)\)", body)
if not output or not data:
    sys.exit(f"fourstate_break: {args.instance} has no QN or D pin")

# QN back into D keeps an unknown start unknown through every reset edge
broken = body[:data.start(1)] + output.group(1) + body[data.end(1):]
text = text[:match.start(1)] + broken + text[match.end(1):]
open(args.out, "w").write(text)
print(f"fourstate_break: {args.instance} D now {output.group(1)}, was {data.group(1)}")
