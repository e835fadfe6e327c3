#!/usr/bin/env python3
# ============================================================================
# scan_break.py  Netlist copy with one scan flop bypassed
# ============================================================================

import argparse
import re
import sys


def plain(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


def instance_span(text, name):
    """Start and end of the statement that instantiates name."""
    pattern = re.compile(r"^ \w+ (?:\\" + re.escape(name) + r" |" + re.escape(name) + r")\s*\(", re.M)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"SCAN BREAK FAIL no instance {name} in the netlist")
    return match.start(), text.index(";", match.end()) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("listing")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    arguments = parser.parse_args()

    members = [plain(line.split()[1]) for line in open(arguments.listing)
               if line.split() and int(line.split()[0]) == arguments.chain]
    if len(members) < 3:
        raise SystemExit(f"SCAN BREAK FAIL chain {arguments.chain} holds {len(members)} flops")
    position = len(members) // 2
    skipped = members[position - 1]
    target = members[position]
    text = open(arguments.netlist).read()

    # The target takes the scan input of the flop before it, so that flop
    # drops out of the shift path and the chain is one stage short
    start, end = instance_span(text, skipped)
    skipped_input = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    start, end = instance_span(text, target)
    statement = text[start:end]
    target_input = re.search(r"\.SI\(([^()]*)\)", statement)
    if not skipped_input or not target_input:
        raise SystemExit("SCAN BREAK FAIL scan input not found")
    statement = statement.replace(target_input.group(0), f".SI({skipped_input.group(1)})")
    text = text[:start] + statement + text[end:]

    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"chain {arguments.chain} flop {position} ({target}): SI moved from "
          f"{target_input.group(1)} to {skipped_input.group(1)}, bypassing {skipped}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
