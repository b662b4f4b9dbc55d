#!/usr/bin/env python3
"""Outline size from the synthesized netlist"""

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import layout_data as data


def tap_area(settings, side, tap):
    """Taps and end caps of the rows, two ends and one tap per tap distance in each row."""
    margin = settings["outline"]["core_margin"]
    row_height = settings["grid"]["row_height"]
    distance = settings["taps"]["distance"]
    core = data.polygon_area(data.l_polygon(side, margin))
    rows = (side - 2 * margin) / row_height
    mean_row = core / (side - 2 * margin)
    count = rows * (2 + mean_row / (2 * distance))
    return count * tap["width"] * tap["height"]


def solve_side(settings, cells, macros, tap):
    """Side of the bounding square that gives the target utilization of the L-shaped core."""
    target = settings["outline"]["target_utilization"]
    margin = settings["outline"]["core_margin"]
    side = 100.0
    for _ in range(50):
        need = (cells + macros + tap_area(settings, side, tap)) / target
        low, high = 2 * margin + 1, 2000.0
        while high - low > 1e-4:
            middle = (low + high) / 2
            if data.polygon_area(data.l_polygon(middle, margin)) < need:
                low = middle
            else:
                high = middle
        if abs(high - side) < 1e-4:
            break
        side = high
    return side


def macro_fit(settings, width, height):
    """Least side on which the raster slices hold their macros."""
    outline = settings["outline"]
    macro = settings["macros"]
    margin = outline["core_margin"]
    slice_width = 2 * width + macro["channel"] + 2 * settings["grid"]["site_width"]
    across = 2 * margin + outline["source_strip"] + 8 * slice_width
    column = 2 * (height + macro["halo"]) + settings["grid"]["macro_step_y"]
    upright = 2 * (2 * margin + column)
    return max(across, upright)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default=str(data.SETTINGS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="prx")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tap", required=True, help="tap cell master")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    settings = data.read_settings(args.settings)
    masters = data.read_lef_masters(args.lef)
    print(f"size_outline: reading {args.netlist}")
    _, instances = data.read_netlist(args.netlist, args.top)

    # sum the netlist's areas by class
    cells = macros = 0.0
    counts = {"cells": 0, "macros": 0, "flops": 0}
    missing = set()
    macro_master = settings["macros"]["master"]
    for _, master in instances:
        if master not in masters:
            missing.add(master)
            continue
        area = masters[master]["width"] * masters[master]["height"]
        if masters[master]["class"].startswith("BLOCK"):
            macros += area
            counts["macros"] += 1
        else:
            cells += area
            counts["cells"] += 1
            if master.startswith(settings["scan"]["flop_from"]):
                counts["flops"] += 1
    if missing:
        raise SystemExit(f"size_outline: no LEF for {sorted(missing)}")
    tap = masters[args.tap]

    # scan flops are larger than the plain ones they replace
    scan_growth = 0.0
    for _, master in instances:
        if master.startswith(settings["scan"]["flop_from"]):
            twin = master.replace(settings["scan"]["flop_from"], settings["scan"]["flop_to"], 1)
            if twin in masters:
                scan_growth += masters[twin]["width"] * masters[twin]["height"] - masters[master]["width"] * masters[master]["height"]

    side = solve_side(settings, cells, macros, tap)
    fit = macro_fit(settings, masters[macro_master]["width"], masters[macro_master]["height"])
    step = 2 * settings["grid"]["row_height"]
    chosen = data.snap(max(side, fit), step, "up")
    committed = settings["outline"]["side"]
    margin = settings["outline"]["core_margin"]

    def utilization(value, extra=0.0):
        core = data.polygon_area(data.l_polygon(value, margin))
        return (cells + extra + macros + tap_area(settings, value, tap)) / core

    lines = [
        f"netlist                      {args.netlist}",
        f"standard cells               {counts['cells']}",
        f"plain flops                  {counts['flops']}",
        f"macros                       {counts['macros']}",
        f"standard cell area um2       {cells:.1f}",
        f"macro area um2               {macros:.1f}",
        f"tap area um2 (estimate)      {tap_area(settings, side, tap):.1f}",
        f"target utilization           {settings['outline']['target_utilization']:.3f}",
        f"side for the target um       {side:.2f}",
        f"least side for the macros um {fit:.2f}",
        f"side on the row grid um      {chosen:.2f}",
        f"committed side um            {committed:.2f}",
        f"utilization at committed     {utilization(committed):.3f}",
        f"with scan flops swapped      {utilization(committed, scan_growth):.3f}",
    ]
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"size_outline: {line}")
    if abs(chosen - committed) > 1e-6:
        print(f"size_outline: the committed side {committed} differs from {chosen}")


if __name__ == "__main__":
    main()
