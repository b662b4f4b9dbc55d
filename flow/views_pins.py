"""Pin table of prx by side of the outline"""

import argparse
import re
import statistics
import sys
from pathlib import Path

# Pins on an edge of the notch stop 0.1 um inside it, so a pin counts as on an
# edge within this distance.
EDGE_REACH = 0.15


def read_def_pins(def_path):
    """The die polygon and the signal pins of a DEF: name, direction, layer and rectangle in um."""
    outline = None
    pins = []
    units = 1000
    with open(def_path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            if line.startswith("DIEAREA"):
                outline = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(outline) == 2:
                    (x0, y0), (x1, y1) = outline
                    outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
            if line.startswith("PINS"):
                break
        else:
            sys.exit(f"views_pins: no PINS section in {def_path}")
        text = []
        for line in handle:
            if line.startswith("END PINS"):
                break
            text.append(line)
    if outline is None:
        sys.exit(f"views_pins: no DIEAREA in {def_path}")
    for entry in "".join(text).split(";"):
        head = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not head or "SPECIAL" in entry:
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", entry)
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not (direction and layer and place):
            sys.exit(f"views_pins: pin {head.group(1)} has no direction, layer or place")
        if place.group(3) != "N":
            sys.exit(f"views_pins: pin {head.group(1)} is turned ({place.group(3)}), which is not handled")
        x, y = int(place.group(1)), int(place.group(2))
        x0, y0, x1, y1 = (int(layer.group(index)) for index in range(2, 6))
        rect = ((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units)
        pins.append({"name": head.group(1), "direction": direction.group(1).lower(), "layer": layer.group(1),
                     "rect": rect})
    return outline, pins


def edges(outline):
    """Each edge of the outline with the direction that it faces."""
    found = []
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    middle = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if x0 == x1:
            inner = any(x > x0 for x in xs) and any(x < x0 for x in xs)
            facing = "east" if (x0 > middle[0]) != inner else "west"
        else:
            inner = any(y > y0 for y in ys) and any(y < y0 for y in ys)
            facing = "north" if (y0 > middle[1]) != inner else "south"
        found.append({"from": (x0, y0), "to": (x1, y1), "facing": facing, "notch": inner})
    return found


def side_of(rect, outline_edges):
    """Name of the edge that a pin rectangle lies on, or None."""
    x0, y0, x1, y1 = rect
    for edge in outline_edges:
        (ex0, ey0), (ex1, ey1) = edge["from"], edge["to"]
        if ex0 == ex1:
            near = min(abs(x0 - ex0), abs(x1 - ex0)) <= EDGE_REACH
            along = min(ey0, ey1) <= y0 and y1 <= max(ey0, ey1)
        else:
            near = min(abs(y0 - ey0), abs(y1 - ey0)) <= EDGE_REACH
            along = min(ex0, ex1) <= x0 and x1 <= max(ex0, ex1)
        if near and along:
            return f"notch, {edge['facing']}-facing" if edge["notch"] else f"{edge['facing']} edge"
    return None


def group_of(name):
    """Port group of a pin: the interface for source and raster ports, else the bus."""
    found = re.match(r"(src\d|ras\d)_", name)
    if found:
        return found.group(1)
    return re.sub(r"\[\d+\]$", "", name)


def table(outline, pins):
    """Rows of the pin table, in order round the outline."""
    outline_edges = edges(outline)
    rows = {}
    for pin in pins:
        side = side_of(pin["rect"], outline_edges)
        if side is None:
            sys.exit(f"views_pins: pin {pin['name']} lies on no edge of the outline")
        rows.setdefault((side, group_of(pin["name"])), []).append(pin)
    result = []
    for (side, group), members in rows.items():
        upright = side.startswith(("east", "west")) or side.endswith(("east-facing", "west-facing"))
        place = [(p["rect"][1] + p["rect"][3]) / 2 if upright else (p["rect"][0] + p["rect"][2]) / 2 for p in members]
        place.sort()
        gaps = [b - a for a, b in zip(place, place[1:])]
        layers = sorted({p["layer"] for p in members})
        same_layer = []
        for layer in layers:
            spots = sorted((p["rect"][1] + p["rect"][3]) / 2 if upright else (p["rect"][0] + p["rect"][2]) / 2
                           for p in members if p["layer"] == layer)
            same_layer += [b - a for a, b in zip(spots, spots[1:])]
        result.append({"side": side, "group": group, "count": len(members), "layers": layers,
                       "axis": "y" if upright else "x", "low": place[0], "high": place[-1],
                       "pitch": statistics.median(gaps) if gaps else None, "least": min(gaps) if gaps else None,
                       "layer_pitch": statistics.median(same_layer) if same_layer else None,
                       "names": sorted({re.sub(r"\[\d+\]$", "", p["name"]) for p in members})})
    order = ["west edge", "south edge", "east edge", "notch, north-facing", "notch, east-facing", "north edge"]
    result.sort(key=lambda row: (order.index(row["side"]) if row["side"] in order else len(order), row["low"]))
    return result


def rst(rows, source):
    """The table as reStructuredText."""
    def number(value):
        return "" if value is None else f"{value:.3f}"

    lines = [f".. Generated by flow/views_pins.py from {source}; do not edit.", "", ".. list-table:: Pins by edge",
             "   :header-rows: 1", "", "   * - Edge", "     - Ports", "     - Pins", "     - Layers",
             "     - Span (um)", "     - Spacing, median and least (um)", "     - Same-layer pitch (um)"]
    for row in rows:
        ports = ", ".join(f"``{name}``" for name in row["names"])
        lines += [f"   * - {row['side']}", f"     - {ports}", f"     - {row['count']}", f"     - {', '.join(row['layers'])}",
                  f"     - {row['axis']} {row['low']:.3f}" + (f" to {row['high']:.3f}" if row["count"] > 1 else ""),
                  f"     - {number(row['pitch'])}, {number(row['least'])}".rstrip(", "), f"     - {number(row['layer_pitch'])}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="final DEF")
    parser.add_argument("--out", required=True, help="reStructuredText table")
    parser.add_argument("--name", help="name of the layout in the table's note; default the DEF's path")
    args = parser.parse_args()

    outline, pins = read_def_pins(args.def_path)
    rows = table(outline, pins)
    Path(args.out).write_text(rst(rows, args.name or args.def_path))
    for row in rows:
        print(f"views_pins: {row['side']:<20} {row['group']:<10} {row['count']:5d} {','.join(row['layers'])}")
    print(f"views_pins: {len(pins)} signal pins, wrote {args.out}")


if __name__ == "__main__":
    main()
