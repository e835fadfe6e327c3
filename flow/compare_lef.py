#!/usr/bin/env python3
# ============================================================================
# compare_lef.py  Outline and pins of two abstracts of one block
# ============================================================================

import argparse
import re
import sys


def read_lef(path):
    """Size, and each pin's direction, use and shapes by layer."""
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"DIRECTION": None, "USE": None, "shapes": []}
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pins[pin][words[0]] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] in ("RECT", "POLYGON"):
                pins[pin]["shapes"].append((layer, words[0], tuple(words[1:])))
    if size is None:
        sys.exit(f"compare_lef: no SIZE in {path}")
    if not pins:
        sys.exit(f"compare_lef: no PIN in {path}")
    for name in pins:
        pins[name]["shapes"].sort()
    return size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    arguments = parser.parse_args()

    size_a, pins_a = read_lef(arguments.reference)
    size_b, pins_b = read_lef(arguments.candidate)
    faults = []
    if size_a != size_b:
        faults.append(f"size {size_a[0]} x {size_a[1]} against {size_b[0]} x {size_b[1]}")
    for name in sorted(set(pins_a) - set(pins_b)):
        faults.append(f"pin {name} only in the reference")
    for name in sorted(set(pins_b) - set(pins_a)):
        faults.append(f"pin {name} only in the candidate")
    for name in sorted(set(pins_a) & set(pins_b)):
        for key in ("DIRECTION", "USE", "shapes"):
            if pins_a[name][key] != pins_b[name][key]:
                faults.append(f"pin {name}: {key.lower()} differs")

    shapes = sum(len(pin["shapes"]) for pin in pins_a.values())
    layers = sorted({shape[0] for pin in pins_a.values() for shape in pin["shapes"]})
    print(f"reference {arguments.reference}: size {size_a[0]} x {size_a[1]} um, "
          f"{len(pins_a)} pins, {shapes} shapes on {' '.join(layers)}")
    print(f"candidate {arguments.candidate}: size {size_b[0]} x {size_b[1]} um, {len(pins_b)} pins")
    for fault in faults[:20]:
        print(f"FAIL  {fault}")
    if faults:
        print(f"compare_lef: {len(faults)} differences")
        sys.exit(1)
    print("compare_lef: size, pin names, directions, uses, layers and shapes are equal")


if __name__ == "__main__":
    main()
