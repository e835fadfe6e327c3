#!/usr/bin/env python3
# ============================================================================
# compare_layers.py  Layer compare of two layouts below V1
# ============================================================================

import argparse
import sys

import klayout.db as db

# ASAP7 GDS layers from V1 up, from the kit's layer properties. Every other
# layer of either file is compared.
UPPER_LAYERS = {
    21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4",
    50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8",
    85: "V8", 90: "M9", 95: "V9",
}

BASE_NAMES = {
    1: "well", 2: "fin", 3: "P_SUB", 7: "Gate", 8: "Dummy", 10: "GCut",
    11: "Active", 12: "Nselect", 13: "Pselect", 16: "LIG", 17: "LISD",
    18: "V0", 19: "M1", 88: "SDT", 97: "SLVT", 98: "LVT", 99: "SRAMDRC",
    100: "BOUNDARY", 101: "TEXT", 110: "SRAMVT", 235: "Die Area",
}


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"compare_layers: {path} has {len(top)} top cells")
    return layout, top[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("changed")
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--report", help="file for the differences")
    args = parser.parse_args()

    reference, reference_top = load(args.reference)
    changed, changed_top = load(args.changed)
    if abs(reference.dbu - changed.dbu) > 1e-12:
        sys.exit("compare_layers: the layouts have different database units")

    # Layers to compare
    layers = set()
    for layout in (reference, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in UPPER_LAYERS:
                layers.add((info.layer, info.datatype))
    unnamed = sorted(layer for layer, _ in layers if layer not in BASE_NAMES)
    if unnamed:
        sys.exit(f"compare_layers: layers {unnamed} are not in the ASAP7 layer list")
    layers = sorted(layers)

    # XOR in tiles, every layer in one pass
    processor = db.TilingProcessor()
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    processor.dbu = reference.dbu
    outputs = {}
    script = []
    for number, (layer, datatype) in enumerate(layers):
        info = db.LayerInfo(layer, datatype)
        processor.input(f"a{number}", reference, reference_top.cell_index(), reference.layer(info))
        processor.input(f"b{number}", changed, changed_top.cell_index(), changed.layer(info))
        outputs[number] = db.Region()
        processor.output(f"o{number}", outputs[number])
        script.append(f"_output(o{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("layer compare")

    # Result
    lines = []
    failed = 0
    for number, (layer, datatype) in enumerate(layers):
        difference = outputs[number].merged()
        count = difference.count()
        area = difference.area() * reference.dbu * reference.dbu
        status = "same" if count == 0 else "DIFFERENT"
        lines.append(f"{BASE_NAMES[layer]:<10} {layer:>3}/{datatype:<3} {status:<9} {count:>7} {area:12.6f} um2")
        if count:
            failed += 1
            for polygon in list(difference.each())[:5]:
                box = polygon.bbox()
                lines.append(f"    at ({box.left * reference.dbu:.3f}, {box.bottom * reference.dbu:.3f})"
                             f" to ({box.right * reference.dbu:.3f}, {box.top * reference.dbu:.3f}) um")
    lines.append(f"{len(layers)} layers below V1 compared, {failed} different")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
