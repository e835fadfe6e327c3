#!/usr/bin/env python3
# ============================================================================
# a1_design.py  Design description of the patched A1 copy
# ============================================================================

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="folder of the patched copy, such as build/a1")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(os.path.join(args.copy, "design.json")) as source:
        design = json.load(source)

    # Paths of the copy count from the project's root
    def moved(path):
        return os.path.join(args.copy, path) if os.path.exists(os.path.join(args.copy, path)) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [moved(path) for path in design["bench"][key]]
    for key in ("spec", "model"):
        design[key] = moved(design[key])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

    with open(args.output, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")


if __name__ == "__main__":
    main()
