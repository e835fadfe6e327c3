#!/usr/bin/env python3
# ============================================================================
# splice_nets.py  Routed nets from one DEF into another
# ============================================================================

import argparse
import sys


def net_entries(path, names):
    """Text of each named entry of the NETS section."""
    entries = {}
    inside = False
    current = None
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                current = name if name in names else None
                if current:
                    entries[current] = []
            if current:
                entries[current].append(line)
                if stripped.endswith(";"):
                    current = None
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF whose other nets are kept")
    parser.add_argument("routed", help="DEF that holds the new routes")
    parser.add_argument("nets", help="report with one net name a line")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.nets) as report:
        names = {line.split()[0] for line in report if line.strip()}
    routed = net_entries(args.routed, names)
    missing = names - set(routed)
    if missing:
        sys.exit(f"splice_nets: {len(missing)} nets not routed, such as {sorted(missing)[0]}")

    replaced = set()
    inside = False
    skipping = False
    with open(args.base) as base, open(args.output, "w") as output:
        for line in base:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            stripped = line.strip()
            if inside and stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                if name in names:
                    output.writelines(routed[name])
                    replaced.add(name)
                    skipping = not stripped.endswith(";")
                    continue
            if skipping:
                skipping = not stripped.endswith(";")
                continue
            output.write(line)

    if replaced != names:
        sys.exit(f"splice_nets: {len(names - replaced)} nets not found in {args.base}")
    print(f"splice_nets: {len(replaced)} nets taken from {args.routed}")


if __name__ == "__main__":
    main()
