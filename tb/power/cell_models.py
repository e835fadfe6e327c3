#!/usr/bin/env python3
# ============================================================================
# cell_models.py  Kit cell models for every threshold voltage
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

SUFFIXES = ["L", "R", "SL"]

MODULE = re.compile(r"^module\s+(\w+).*?^endmodule\b[^\n]*\n", re.S | re.M)


def threshold_copy(text, suffix, skip, names):
    copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)

    # Cells with a project model are left out, so that one module has the name
    def keep(match):
        if match.group(1) in skip:
            return ""
        names.append(match.group(1))
        return match.group(0)

    return MODULE.sub(keep, copy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT models")
    parser.add_argument("--skip", nargs="*", default=[], help="cells with a project model")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = []
    parts = []
    for name in KIT_FILES:
        path = Path(args.kit) / name
        if not path.is_file():
            sys.exit(f"cell_models: {path} is missing")
        text = path.read_text()
        for suffix in SUFFIXES:
            parts.append(f"// {name}, threshold {suffix}\n")
            parts.append(threshold_copy(text, suffix, set(args.skip), names))

    if not names:
        sys.exit("cell_models: no cell module found")
    if len(set(names)) != len(names):
        sys.exit("cell_models: a cell is modelled twice")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(parts))
    print(f"cell_models: {len(names)} cells in {out}")


if __name__ == "__main__":
    main()
