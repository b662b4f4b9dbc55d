#!/usr/bin/env python3
"""Cell density by floorplan region"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import floorplan
import layout_data as data


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default=str(data.SETTINGS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    settings = data.read_settings(args.settings)
    masters = data.read_lef_masters(args.lef)
    print(f"regions: reading {args.def_path}")
    design = data.read_def(args.def_path)

    # split placed instances into macros and standard cells
    macros, cells = [], []
    for name, component in design["components"].items():
        if component["x"] is None:
            continue
        master = masters[component["master"]]
        box = (component["x"], component["y"], component["x"] + master["width"], component["y"] + master["height"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            box = (box[0], box[1], box[0] + master["height"], box[1] + master["width"])
        if master["class"].startswith("BLOCK"):
            macros.append(box)
        else:
            cells.append((box, master["class"]))
    blocked = [b[1:] for b in design["blockages"] if b[0] == "PLACEMENT"]

    lines = [f"{'region':18s} {'area um2':>10s} {'free um2':>10s} {'cells':>7s} {'cell um2':>10s} {'density':>8s}"]
    for region, boxes in floorplan.regions(settings).items():
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        taken = sum(overlap(box, macro) for box in boxes for macro in macros)
        taken += sum(overlap(box, block) for box in boxes for block in blocked)
        free = area - taken
        count = 0
        used = 0.0
        for cell, kind in cells:
            share = sum(overlap(box, cell) for box in boxes)
            if share > 0:
                used += share
                centre_x = (cell[0] + cell[2]) / 2
                centre_y = (cell[1] + cell[3]) / 2
                if any(b[0] <= centre_x < b[2] and b[1] <= centre_y < b[3] for b in boxes):
                    count += 1
        density = used / free if free > 0 else 0.0
        lines.append(f"{region:18s} {area:10.1f} {free:10.1f} {count:7d} {used:10.1f} {density:8.3f}")

    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(f"Cell density by region of {args.def_path}\n" + "\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
