#!/usr/bin/env python3
"""Mask comparison of two layouts, layer by layer"""

import argparse
import sys

import klayout.db as db


def layer_region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="GDS of the earlier release")
    parser.add_argument("--final", required=True, help="GDS of the new release")
    parser.add_argument("--layer", action="append", required=True, help="NAME=LAYER/DATATYPE, for each layer")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Read both layouts
    layouts = []
    for path in (args.start, args.final):
        print(f"mask_compare: reading {path}", flush=True)
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"mask_compare: FAIL, {path} has {len(tops)} top cells")
        layouts.append((layout, tops[0]))
    if layouts[0][1].name != layouts[1][1].name:
        sys.exit(f"mask_compare: FAIL, top cells {layouts[0][1].name} and {layouts[1][1].name} differ")

    # XOR each layer's merged shapes, cells included
    failed = 0
    lines = [f"# Mask comparison of {args.final} with {args.start}, written by scripts/mask_compare.py",
             "layer\tgds\tshapes_start\tshapes_final\txor_polygons\txor_area_um2"]
    for entry in args.layer:
        name, spec = entry.split("=")
        layer, datatype = (int(value) for value in spec.split("/"))
        start = layer_region(layouts[0][0], layouts[0][1], layer, datatype)
        final = layer_region(layouts[1][0], layouts[1][1], layer, datatype)
        if start.is_empty() or final.is_empty():
            sys.exit(f"mask_compare: FAIL, layer {name} ({spec}) is empty in a layout")
        difference = start ^ final
        area = difference.area() * layouts[1][0].dbu ** 2
        count = difference.count()
        lines.append(f"{name}\t{spec}\t{start.count()}\t{final.count()}\t{count}\t{area:.6f}")
        print(f"mask_compare: {name} {count} polygons differ, {area:.6f} um2", flush=True)
        if count:
            failed += 1
            for polygon in list(difference.each())[:10]:
                box = polygon.bbox()
                lines.append(f"# {name} differs at {box.left * layouts[1][0].dbu:.3f} {box.bottom * layouts[1][0].dbu:.3f}")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if failed:
        print(f"mask_compare: FAIL, {failed} layers differ")
        sys.exit(1)
    print("mask_compare: PASS, every listed layer is the same")


if __name__ == "__main__":
    main()
