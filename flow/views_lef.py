"""LEF abstract of prx on its L-shaped outline"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUT_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6"]
SUPPLY_LAYERS = ["M9", "M8"]


def die_outline(def_path):
    """The die polygon of the DEF, in um."""
    with open(def_path) as handle:
        units = None
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            if line.startswith("DIEAREA"):
                points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                return points
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"views_lef: no DIEAREA in {def_path}")


def inside(points, x, y):
    """Whether (x, y) lies inside or on the edge of the polygon."""
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1):
            if (x1 - x0) * (y - y0) == (y1 - y0) * (x - x0):
                return True
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def split_pins(text):
    """The macro's header lines and its PIN blocks, by name."""
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        sys.exit("views_lef: no MACRO in the tool's abstract")
    body = macro.group(2)
    pins = {name: block for block, name in re.findall(r"(^  PIN (\S+)\n.*?^  END \2\n)", body, re.S | re.M)}
    header = body[:body.index("  PIN ")] if pins else body
    return macro.group(1), header, pins


def format_number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="abstract written by the place-and-route tool")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the die outline")
    parser.add_argument("--straps", required=True, help="M8 and M9 supply shapes, from flow/views_layout.tcl")
    parser.add_argument("--sources", required=True, help="feed points (flow/power_sources.toml)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outline = die_outline(args.def_path)
    name, header, pins = split_pins(Path(args.raw).read_text())
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    print(f"views_lef: outline of {len(outline)} corners, {max(xs) - min(xs):g} by {max(ys) - min(ys):g} um")

    # keep the signal pins as the tool wrote them, and check that each lies on the outline
    signal = {pin: block for pin, block in pins.items() if not re.search(r"USE (POWER|GROUND)", block)}
    for pin, block in signal.items():
        for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", block):
            x0, y0, x1, y1 = map(float, rect)
            if not all(inside(outline, x, y) for x, y in ((x0, y0), (x0, y1), (x1, y0), (x1, y1))):
                sys.exit(f"views_lef: pin {pin} at ({x0}, {y0}) lies outside the outline")
    print(f"views_lef: {len(signal)} signal pins")

    # read the supply straps and the feed points
    straps = {"VDD": [], "VSS": []}
    with open(args.straps) as handle:
        next(handle)
        for line in handle:
            net, layer, *box = line.split()
            straps[net].append((layer, *map(float, box)))
    sources = tomllib.loads(Path(args.sources).read_text())["power"]["sources"]

    # draw each supply with its straps, and a bump port at each feed point
    supplies = []
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if not straps[net]:
            sys.exit(f"views_lef: no M8 or M9 straps of {net}")
        lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        for layer in SUPPLY_LAYERS:
            shapes = [box for box in straps[net] if box[0] == layer]
            if not shapes:
                continue
            lines.append(f"      LAYER {layer} ;")
            for _, x0, y0, x1, y1 in shapes:
                lines.append(f"        RECT {' '.join(format_number(v) for v in (x0, y0, x1, y1))} ;")
        lines.append("    END")
        for layer, x, y in sources.get(net, []):
            under = [box for box in straps[net] if box[0] == layer and box[1] <= x <= box[3] and box[2] <= y <= box[4]]
            if not under:
                sys.exit(f"views_lef: feed point of {net} at ({x}, {y}) lies on no {layer} strap of {net}")
            _, x0, _, x1, _ = under[0]
            half = (x1 - x0) / 2
            lines += ["    PORT", "      CLASS BUMP ;", f"      LAYER {layer} ;",
                      f"        RECT {' '.join(format_number(v) for v in (x0, y - half, x1, y + half))} ;", "    END"]
        lines.append(f"  END {net}")
        supplies.append("\n".join(lines) + "\n")
        print(f"views_lef: {net} with {len(straps[net])} strap shapes and {len(sources.get(net, []))} feed points")

    # block the signal layers over the L outline only, which leaves the notch open
    polygon = " ".join(f"{format_number(x)} {format_number(y)}" for x, y in outline)
    obstructions = ["  OBS"]
    for layer in SIGNAL_LAYERS + CUT_LAYERS:
        obstructions += [f"    LAYER {layer} ;", f"      POLYGON {polygon} ;"]
    obstructions.append("  END")

    header_lines = [line for line in header.splitlines() if line.strip()]
    text = [f"# Generated by flow/views_lef.py from the final layout; do not edit.",
            "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
            "END UNITS", "", f"MACRO {name}", *header_lines]
    Path(args.out).write_text("\n".join(text) + "\n" + "".join(signal.values()) + "".join(supplies)
                              + "\n".join(obstructions) + f"\nEND {name}\n\nEND LIBRARY\n")
    print(f"views_lef: wrote {args.out}")


if __name__ == "__main__":
    main()
