#!/usr/bin/env python3
# ============================================================================
# spare_map.py  Spare cells of a layout, free or used
# ============================================================================

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(spare_\S+)\s+(\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_layout(path):
    """Spare cells, the pins of each and the core's lower-left corner."""
    spares = {}
    pins = collections.defaultdict(dict)
    origin = None
    units = 1000
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                match = ROW.match(line)
                corner = (int(match.group(1)), int(match.group(2)))
                origin = corner if origin is None else (min(origin[0], corner[0]), min(origin[1], corner[1]))
            elif line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    spares[name] = (master, int(x) / units, int(y) / units)
            elif section == "NETS":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1].replace("\\", "")
                if net and not stripped.startswith(("+", "NEW")):
                    for inst, pin in PIN.findall(stripped):
                        if inst.startswith("spare_"):
                            pins[inst][pin] = net
                if stripped.endswith(";"):
                    net = None
    return spares, pins, (origin[0] / units, origin[1] / units), units


def is_used(master, pins):
    """A cell is used once an input leaves its tie net or its gate output drives."""
    if master.startswith("TIELO"):
        return False
    for pin, net in pins.items():
        if pin in ("CLK", "SE", "SI", "QN"):
            continue
        if pin == "Y" or not net.endswith("_tie_low"):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("record", help="spares taken by the ECO, one a line: name master change ...")
    parser.add_argument("output")
    parser.add_argument("--square", type=float, default=25.0, help="square edge in um")
    args = parser.parse_args()

    spares, pins, origin, _ = read_layout(args.layout)
    changes = {}
    with open(args.record) as record:
        for line in record:
            fields = line.split()
            if fields:
                changes[fields[0]] = fields[2]

    rows = []
    used = collections.Counter()
    free = collections.Counter()
    faults = []
    for name in sorted(spares):
        master, x, y = spares[name]
        state = "used" if is_used(master, pins.get(name, {})) else "free"
        if state == "used" and name not in changes:
            faults.append(f"{name} is wired but not in the ECO record")
        if state == "free" and name in changes:
            faults.append(f"{name} is in the ECO record but not wired")
        column = int((x - origin[0]) // args.square)
        row = int((y - origin[1]) // args.square)
        change = changes.get(name, "") if state == "used" else ""
        kind = "tie" if master.startswith("TIELO") else state
        rows.append(f"{name:<28} {master:<22} {x:9.3f} {y:9.3f} {column:>4} {row:>4}  {kind:<5} {change}")
        if kind == "used":
            used[(master, change)] += 1
        elif kind == "free":
            free[master] += 1

    with open(args.output, "w") as output:
        output.write(f"Spare cells of {args.layout}\n\n")
        output.write(f"Squares of {args.square} um from the core's lower-left corner at "
                     f"({origin[0]:.3f}, {origin[1]:.3f}) um, column then row.\n\n")
        output.write("Used by each change\n\n")
        for (master, change), count in sorted(used.items()):
            output.write(f"  {change:<14} {master:<22} {count:5d}\n")
        for change in sorted({change for _, change in used}):
            total = sum(count for (master, name), count in used.items() if name == change)
            output.write(f"  {change:<14} {'all':<22} {total:5d}\n")
        output.write("\nFree\n\n")
        for master, count in sorted(free.items()):
            output.write(f"  {master:<22} {count:5d}\n")
        output.write(f"  {'all':<22} {sum(free.values()):5d}\n\n")
        output.write(f"{'cell':<28} {'master':<22} {'x um':>9} {'y um':>9} {'col':>4} {'row':>4}  state change\n")
        output.write("\n".join(rows) + "\n")

    for fault in faults:
        print(f"spare_map: {fault}")
    print(f"spare_map: {len(spares)} spare cells, {sum(used.values())} used, {sum(free.values())} free")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
