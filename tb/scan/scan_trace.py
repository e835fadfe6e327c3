#!/usr/bin/env python3
# ============================================================================
# scan_trace.py  Scan chains traced through the netlist
# ============================================================================

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^assign\s+(" + IDENTIFIER + r"(?:\[\d+\])?)\s*=\s*(" + IDENTIFIER + r"(?:\[\d+\])?)\s*$", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")\s*$", re.S)
KEYWORDS = {"module", "endmodule", "wire", "input", "output", "inout", "assign", "reg", "supply0", "supply1"}


def plain(name):
    """Name without Verilog or listing escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    cells = {}
    loads = {}
    ports = {}
    unparsed = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        first = statement.split(None, 1)[0]
        if first == "module":
            continue
        # A net joined to another by assign acts as a buffer
        if first == "assign":
            match = ASSIGN.match(statement)
            if match:
                target, source = (plain(name) for name in match.groups())
                name = f"assign {target}"
                cells[name] = ("assign", {"A": source, "Y": target})
                loads.setdefault(source, []).append((name, "A"))
            elif not re.match(r"^assign\s+\S+\s*=\s*\d*'[bh][0-9a-fxz]+$", statement):
                unparsed.append(statement)
            continue
        match = PORT.match(statement)
        if match:
            direction, high, low, name = match.groups()
            ports[plain(name)] = (direction, high, low)
            continue
        if first in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise SystemExit(f"SCAN TRACE FAIL unparsed netlist statement: {statement[:120]}")
        master, name, body = match.groups()
        pins = {pin: plain(net) for pin, net in PIN.findall(body) if net}
        cells[plain(name)] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((plain(name), pin))
    return cells, loads, ports, unparsed


def read_listing(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit():
            raise SystemExit(f"SCAN TRACE FAIL {path}:{number}: unparsed line '{line.rstrip()}'")
        chains.setdefault(int(fields[0]), []).append(plain(fields[1]))
    return chains


# Scan inputs and scan_out ports reached from a net through buffers and
# inverters, each with the parity of the inverters passed
def targets(net, cells, loads, parity):
    found = []
    pending = [(net, parity)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        match = re.match(r"^scan_out\[(\d+)\]$", net)
        if match:
            found.append(("port", int(match.group(1)), parity))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, parity))
            elif pin == "A" and "Y" in pins and (master == "assign" or BUFFER.match(master)):
                pending.append((pins["Y"], parity))
            elif pin == "A" and "Y" in pins and INVERTER.match(master):
                pending.append((pins["Y"], parity ^ 1))
    return found


def trace(chain, cells, loads):
    """Flops of a chain in order, the inverters' parity and a fault or None."""
    flops = []
    seen = set()
    net = f"scan_in[{chain}]"
    parity = 0
    while True:
        found = targets(net, cells, loads, parity)
        if len(found) != 1:
            reached = ", ".join(str(target[1]) for target in found[:4]) or "nothing"
            return flops, parity, f"forks or stops after {len(flops)} flops (reaches {reached})"
        kind, target, parity = found[0]
        if kind == "port":
            if target != chain:
                return flops, parity, f"ends on scan_out[{target}]"
            return flops, parity, None
        if target in seen:
            return flops, parity, f"meets {target} again"
        seen.add(target)
        flops.append(target)
        net = cells[target][1].get("QN")
        if net is None:
            return flops, parity, f"stops at {target}, whose QN is open"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("listing")
    parser.add_argument("--chains", type=int, default=17)
    parser.add_argument("--plan", required=True, help="plusargs file for the testbench")
    arguments = parser.parse_args()

    cells, loads, ports, unparsed = read_netlist(arguments.netlist)
    listing = read_listing(arguments.listing)
    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}

    faults = []
    for statement in unparsed[:4]:
        faults.append(f"unparsed assign statement: {' '.join(statement.split())[:120]}")
    for port in ("scan_in", "scan_out", "scan_en", "test_mode", "clk", "reg_clk"):
        if port not in ports:
            faults.append(f"the netlist has no port {port}")
    for chain in listing:
        if chain >= arguments.chains:
            faults.append(f"the listing names chain {chain}, beyond {arguments.chains - 1}")

    # Expected length comes from the listing, and the inverters passed
    # come from the netlist, so a broken chain is still simulated
    plan = []
    chained = set()
    print(f"{'chain':<6} {'listed':>7} {'traced':>7} {'inverters':>9}  result")
    for chain in range(arguments.chains):
        listed = listing.get(chain, [])
        flops, parity, fault = trace(chain, cells, loads)
        chained.update(flops)
        if fault is None and flops != listed:
            if len(flops) != len(listed):
                fault = f"holds {len(flops)} flops, the listing {len(listed)}"
            else:
                position = next(index for index, (a, b) in enumerate(zip(flops, listed)) if a != b)
                fault = f"holds {flops[position]} at {position}, the listing {listed[position]}"
        if not listed:
            fault = fault or "missing from the listing"
        print(f"{chain:<6d} {len(listed):>7d} {len(flops):>7d} {parity:>9d}  {fault or 'ok'}")
        if fault:
            faults.append(f"chain {chain} {fault}")
        inverted = (len(listed) + parity) % 2
        plan.append(f"+chain_length_{chain}={len(listed)} +chain_inverted_{chain}={inverted}")

    unchained = scan_flops - chained
    if unchained:
        faults.append(f"{len(unchained)} scan flops on no chain, such as {sorted(unchained)[0]}")

    with open(arguments.plan, "w") as plan_file:
        plan_file.write("\n".join(plan) + "\n")

    print(f"scan flops {len(scan_flops)}, chained {len(chained)}")
    for fault in faults:
        print(f"SCAN TRACE FAULT {fault}")
    print("SCAN TRACE " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
