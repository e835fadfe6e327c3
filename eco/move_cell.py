#!/usr/bin/env python3
# ============================================================================
# move_cell.py  Copy of a layout with one cell moved by a site
# ============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--master", default="INVx2_ASAP7_75t_L", help="cell whose first placement moves")
    parser.add_argument("--site", type=float, default=0.054, help="site width in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cells()[0]
    master = layout.cell(args.master)
    if master is None:
        sys.exit(f"move_cell: no cell {args.master} in {args.source}")

    for instance in top.each_inst():
        if instance.cell_index == master.cell_index():
            before = instance.dcplx_trans.disp
            instance.transform(db.DTrans(args.site, 0.0))
            print(f"move_cell: {args.master} at ({before.x:.3f}, {before.y:.3f}) um moved east by {args.site} um")
            break
    else:
        sys.exit(f"move_cell: {args.master} is not placed in {top.name}")

    layout.write(args.output)


if __name__ == "__main__":
    main()
