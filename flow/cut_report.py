"""Track use at a vertical cut of the south arm"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import layout_data as data  # noqa: E402
from floorplan import read_tracks  # noqa: E402

LAYERS = {"M4": 0.024, "M6": 0.032}
SPACING = {"M4": 0.024, "M6": 0.032}


def read_crossings(path):
    header = {}
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                words = line.split()
                header = {"x": float(words[3]), "y0": float(words[6]), "y1": float(words[8])}
                continue
            if line.startswith("net\t"):
                continue
            net, layer, low, high, driver, load_min, load_max, kind = line.rstrip("\n").split("\t")
            rows.append({"net": net, "layer": layer, "y": (float(low) + float(high)) / 2,
                         "driver": float(driver), "load_min": float(load_min), "load_max": float(load_max), "kind": kind})
    if not header:
        raise SystemExit(f"{path}: no cut line")
    return header, rows


def macro_rows(design, lefs, cut, reach):
    """Y spans of the macros within reach of the cut on either side."""
    masters = data.read_lef_masters(lefs)
    spans = []
    for component in design["components"].values():
        master = masters.get(component["master"])
        if not master or not master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        x0, x1 = component["x"], component["x"] + master["width"]
        if x1 < cut - reach or x0 > cut + reach:
            continue
        spans.append((component["y"], component["y"] + master["height"]))
    return spans


def count_tracks(tracks, layer, y0, y1, straps, macro_spans):
    """Tracks of a horizontal layer crossing the cut, less those under straps, split by macro rows."""
    offset, pitch = tracks[layer]["y"]
    width = LAYERS[layer]
    first = int((y0 - offset) // pitch) + 1
    free = {"macro rows": 0, "logic": 0}
    blocked = 0
    index = first
    while offset + index * pitch < y1:
        y = offset + index * pitch
        index += 1
        if any(abs(y - centre) < half + width / 2 + SPACING[layer] for centre, half in straps):
            blocked += 1
            continue
        in_macro = any(low <= y <= high for low, high in macro_spans)
        free["macro rows" if in_macro else "logic"] += 1
    return free, blocked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--crossings", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    print(f"cut report: reading {args.crossings}")
    header, rows = read_crossings(args.crossings)
    cut = header["x"]
    print(f"cut report: reading {args.def_path}")
    design = data.read_def(args.def_path)
    tracks = read_tracks(args.tracks)
    spans = macro_rows(design, args.lef, cut, 10.0)

    lines = [f"Global routes across x = {cut:.2f} um, y {header['y0']:.2f} to {header['y1']:.2f} um (cut between ROB 3 and ROB 4)", ""]
    nets = {}
    for row in rows:
        nets.setdefault(row["net"], row)
    east = [n for n, r in nets.items() if r["driver"] < cut < r["load_max"]]
    west = [n for n, r in nets.items() if r["driver"] > cut > r["load_min"]]
    clocks = [n for n, r in nets.items() if r["kind"] == "CLOCK"]
    lines.append(f"nets crossing       {len(nets)}")
    lines.append(f"eastbound nets      {len(east)}")
    lines.append(f"westbound nets      {len(west)}")
    lines.append(f"clock nets          {len(clocks)}")
    lines.append("")
    lines.append("layer  part          tracks  used  eastbound  use")
    for layer in ("M4", "M6"):
        straps = [((y0 + y1) / 2, width / 2) for name, width, x0, y0, x1, y1 in design["special"]
                  if name == layer and y0 == y1 and min(x0, x1) <= cut <= max(x0, x1)
                  and header["y0"] <= y0 <= header["y1"]]
        if layer not in tracks:
            continue
        free, blocked = count_tracks(tracks, layer, header["y0"], header["y1"], straps, spans)
        for part in ("macro rows", "logic"):
            inside = lambda y: any(low <= y <= high for low, high in spans)
            used = {r["net"] for r in rows if r["layer"] == layer and (inside(r["y"]) == (part == "macro rows"))}
            eastbound = used & set(east)
            share = len(used) / free[part] if free[part] else float("nan")
            lines.append(f"{layer:<6} {part:<12} {free[part]:>7} {len(used):>5} {len(eastbound):>10}  {share:6.1%}")
        lines.append(f"{layer:<6} {'under straps':<12} {blocked:>7}")
    lines.append("")
    lines.append("Tracks are the free tracks of each horizontal layer across the cut. The")
    lines.append("macro rows are the y spans of the macros within 10 um of the cut, where M4")
    lines.append("ends at the macros on both sides, so only M6 can carry a net east there.")
    lines.append("Use counts each net once per layer. Guides on the vertical layers are left")
    lines.append("out, since a guide box there spans a gcell and crosses no track, and so are")
    lines.append("M2 guides, which serve local connections beside the cut.")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
