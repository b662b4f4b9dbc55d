#!/usr/bin/env python3
"""Floorplan, macro and pin placement"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import layout_data as data

RASTERS = 8
SOURCES = 8


def outline(settings):
    side = settings["outline"]["side"]
    margin = settings["outline"]["core_margin"]
    return side, margin, data.l_polygon(side), data.l_polygon(side, margin)


def slices(settings):
    side, margin, _, _ = outline(settings)
    west = margin + settings["outline"]["source_strip"]
    width = (side - margin - west) / RASTERS
    return [(west + r * width, west + (r + 1) * width) for r in range(RASTERS)]


def regions(settings):
    """Named report regions as lists of boxes (x0, y0, x1, y1)."""
    side, margin, _, _ = outline(settings)
    half = side / 2
    strip = margin + settings["outline"]["source_strip"]
    hub_top = half - margin + settings["regions"]["hub_height"]
    register_west = half - margin - settings["regions"]["register_width"]
    found = {
        "source strip": [(margin, margin, strip, side - margin)],
        "ownership block": [(strip, hub_top, register_west, side - margin)],
        "hub": [(strip, half - margin, register_west, hub_top)],
        "register block": [(register_west, half - margin, half - margin, side - margin)],
    }
    for r, (x0, x1) in enumerate(slices(settings)):
        found[f"rob band {r}"] = [(x0, margin, x1, half - margin)]
    return found


def read_tracks(path):
    """Offset and pitch across each layer's preferred direction, from make_tracks lines."""
    tracks = {}
    for line in open(path):
        words = line.split()
        if len(words) < 2 or words[0] != "make_tracks":
            continue
        options = dict(zip(words[2::2], words[3::2]))
        layer = words[1]
        if layer in tracks:
            continue
        tracks[layer] = {
            "x": (float(options.get("-x_offset", 0)), float(options.get("-x_pitch", 0))),
            "y": (float(options.get("-y_offset", 0)), float(options.get("-y_pitch", 0))),
        }
    return tracks


def on_track(value, track):
    offset, pitch = track
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def place_macros(settings, instances, masters):
    """Three macros per raster slice, found by master, assigned by the raster and role in their names."""
    macro = settings["macros"]
    grid = settings["grid"]
    side, margin, _, _ = outline(settings)
    found = [(name, master) for name, master in instances if master == macro["master"]]
    if len(found) != 3 * RASTERS:
        raise SystemExit(f"expected {3 * RASTERS} instances of {macro['master']}, found {len(found)}")
    width = masters[macro["master"]]["width"]
    height = masters[macro["master"]]["height"]

    roles = {}
    for name, _ in found:
        raster = re.search(r"rob_?(\d+)", name)
        role = re.search(r"attr_lo|attr_hi|header", name)
        if not raster or not role:
            raise SystemExit(f"macro {name}: raster or role not found in its name")
        key = (int(raster.group(1)), role.group(0))
        if key in roles:
            raise SystemExit(f"macro {name}: raster {key[0]} has two {key[1]} macros")
        roles[key] = name

    placed = []
    attr_y = data.snap(margin, grid["macro_step_y"], "up")
    header_y = data.snap(attr_y + height + macro["halo"], grid["macro_step_y"], "up")
    top = header_y + height + macro["halo"]
    if top > side / 2 - margin:
        raise SystemExit(f"macro columns reach {top:.2f} um, above the south arm")
    for r, (x0, x1) in enumerate(slices(settings)):
        centre = (x0 + x1) / 2
        if x1 - x0 < 2 * width + macro["channel"]:
            raise SystemExit(f"raster slice {r} is {x1 - x0:.2f} um wide, too narrow for two macros and the channel")
        west_x = data.snap(centre - macro["channel"] / 2 - width, grid["macro_step_x"], "down")
        east_x = data.snap(centre + macro["channel"] / 2, grid["macro_step_x"], "up")
        # The LEF puts the pins on the west edge, so MY turns the west macro to face the east one.
        placed.append((roles[(r, "attr_lo")], west_x, attr_y, "MY"))
        placed.append((roles[(r, "attr_hi")], east_x, attr_y, "R0"))
        # Stack the header over the west macro in even slices and the east one in odd slices,
        # so that two slices share one open row area and the header pins face it.
        if r % 2 == 0:
            placed.append((roles[(r, "header")], west_x, header_y, "MY"))
        else:
            placed.append((roles[(r, "header")], east_x, header_y, "R0"))
    missing = {(r, role) for r in range(RASTERS) for role in ("attr_lo", "attr_hi", "header")} - set(roles)
    if missing:
        raise SystemExit(f"macros missing for {sorted(missing)}")
    return placed, width, height


def group_ports(ports):
    groups = {"west": [], "south": [], "notch": [], "north": []}
    seen = set()

    def take(edge, names):
        for name in names:
            groups[edge].append(name)
            seen.add(name)

    by_base = {}
    for name, direction, bit in ports:
        by_base.setdefault(name, []).append(data.port_name(name, bit))

    def bits(base):
        return sorted(by_base.get(base, []), key=lambda n: int(re.search(r"\[(\d+)\]$", n).group(1)) if "[" in n else -1)

    for s in range(SOURCES):
        take("west", bits(f"src{s}_valid") + bits(f"src{s}_ready") + bits(f"src{s}_side") + bits(f"src{s}_data"))
    for r in range(RASTERS):
        take("south", bits(f"ras{r}_valid") + bits(f"ras{r}_credit") + bits(f"ras{r}_side") + bits(f"ras{r}_data"))
    take("notch", bits("gclk") + bits("grst_n") + bits("rclk") + bits("rrst_n"))
    take("notch", bits("reg_req") + bits("reg_write") + bits("reg_addr") + bits("reg_wdata") + bits("reg_ack") + bits("reg_rdata"))
    scan = bits("scan_en") + bits("test_mode")
    scan_in, scan_out = bits("scan_in"), bits("scan_out")
    for pair in zip(scan_in, scan_out):
        scan.extend(pair)
    take("north", scan)
    left = [data.port_name(n, b) for n, _, b in ports if data.port_name(n, b) not in seen]
    if left:
        raise SystemExit(f"ports without an edge: {left[:10]}")
    return groups


def place_pins(settings, ports, tracks):
    """Pin centres on their layer's tracks: (port, layer, x, y, width, height)."""
    pins = settings["pins"]
    side, margin, _, _ = outline(settings)
    half = side / 2
    keep = pins["corner_keepout"]
    length = pins["length"]
    horizontal, vertical = pins["horizontal_layers"], pins["vertical_layers"]
    widths = settings["pins"]["widths"]
    groups = group_ports(ports)
    placed = []

    def spread(names, start, end, layers, axis, fixed):
        step = (end - start) / len(names)
        used = {layer: set() for layer in layers}
        for index, name in enumerate(names):
            layer = layers[index % len(layers)]
            track = tracks[layer][axis]
            where = on_track(start + (index + 0.5) * step, track)
            while where in used[layer]:
                where = round(where + track[1], 4)
            used[layer].add(where)
            if axis == "y":
                placed.append((name, layer, fixed, where, length, widths[layer]))
            else:
                placed.append((name, layer, where, fixed, widths[layer], length))

    # place sources on the west edge, source 0 at the north
    band = (side - 2 * keep) / SOURCES
    for s in range(SOURCES):
        names = [n for n in groups["west"] if n.startswith(f"src{s}_")]
        top = side - keep - s * band
        spread(list(reversed(names)), top - band, top, horizontal, "y", length / 2)

    # place rasters on the south edge under their slices, raster 0 at the west
    for r, (x0, x1) in enumerate(slices(settings)):
        names = [n for n in groups["south"] if n.startswith(f"ras{r}_")]
        spread(names, x0 + keep / 3, x1 - keep / 3, vertical, "x", length / 2)

    # place clocks, resets and the register port on the notch's east-facing edge, gclk at the south end
    # The router counts the notch of the die as an obstruction, so pins that touch it break
    # end-of-line spacing (DRT-9950); they stop short of the notch edge.
    inset = pins["notch_inset"]
    spread(groups["notch"], half + keep, side - keep, horizontal, "y", half - inset - length / 2)

    # place test pins on the north edge of the west arm
    spread(groups["north"], keep, half - keep, vertical, "x", side - length / 2)
    return placed, groups


def write_tcl(out, settings, placed_macros, pins, macro_size):
    side, margin, die, core = outline(settings)
    half = side / 2
    out.mkdir(parents=True, exist_ok=True)
    fmt = lambda points: " ".join(f"{x:.3f} {y:.3f}" for x, y in points)

    with open(out / "outline.tcl", "w") as f:
        f.write("# Generated by flow/floorplan.py from flow/pnr.toml\n")
        f.write(f"initialize_floorplan -site {settings['grid']['site']} \\\n")
        f.write(f"  -die_area {{{fmt(die)}}} \\\n")
        f.write(f"  -core_area {{{fmt(core)}}}\n")

    with open(out / "macros.tcl", "w") as f:
        f.write("# Generated by flow/floorplan.py from flow/pnr.toml and the netlist\n")
        for name, x, y, orient in placed_macros:
            f.write(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient} -exact\n")

    width, height = macro_size
    with open(out / "blockages.tcl", "w") as f:
        f.write("# Generated by flow/floorplan.py from flow/pnr.toml\n")
        f.write("set block [ord::get_db_block]\n")
        f.write("set db_tech [ord::get_db_tech]\n")
        notch = (half, half, side, side)
        f.write("\n# keep cells out of the notch\n")
        f.write(f"create_blockage -region {{{notch[0]:.3f} {notch[1]:.3f} {notch[2]:.3f} {notch[3]:.3f}}}\n")
        gap = settings["outline"]["notch_route_gap"]
        f.write("\n# keep every routing layer out of the notch, a spacing back from its edges\n")
        f.write("foreach layer [$db_tech getLayers] {\n")
        f.write("  if {[$layer getType] ne \"ROUTING\"} { continue }\n")
        box = [round(v * 1000) for v in (half + gap, half + gap, side, side)]
        f.write(f"  odb::dbObstruction_create $block $layer {box[0]} {box[1]} {box[2]} {box[3]}\n")
        f.write("}\n")
        f.write("\n# keep cells out of the pin channels and the gaps between raster slices\n")
        halo = settings["macros"]["halo"]
        attr_y = min(y for _, _, y, _ in placed_macros)
        attr_top = attr_y + height + halo
        edges = sorted((x, x + width) for _, x, y, _ in placed_macros if y == attr_y)
        for (_, west_end), (east_start, _) in zip(edges, edges[1:]):
            f.write(f"create_blockage -region {{{west_end:.3f} {margin:.3f} {east_start:.3f} {attr_top:.3f}}}\n")
        if edges[-1][1] < side - margin:
            f.write(f"create_blockage -region {{{edges[-1][1]:.3f} {margin:.3f} {side - margin:.3f} {attr_top:.3f}}}\n")

    with open(out / "pins.tcl", "w") as f:
        f.write("# Generated by flow/floorplan.py from flow/pnr.toml and the netlist\n")
        for name, layer, x, y, w, h in pins:
            f.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.4f} {y:.4f}}} -pin_size {{{w} {h}}}\n")


def write_settings(out, settings):
    """Flatten the settings into Tcl variables for the stage scripts."""
    with open(out / "settings.tcl", "w") as f:
        f.write("# Generated by flow/floorplan.py from flow/pnr.toml\n")
        for section, values in settings.items():
            for key, value in values.items():
                if isinstance(value, list):
                    value = "{" + " ".join(str(v) for v in value) + "}"
                elif value == "":
                    value = "{}"
                elif isinstance(value, dict):
                    continue
                f.write(f"set {section}_{key} {value}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default=str(data.SETTINGS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="prx")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = data.read_settings(args.settings)
    print(f"floorplan: reading {args.netlist}")
    ports, instances = data.read_netlist(args.netlist, args.top)
    masters = data.read_lef_masters(args.lef)
    tracks = read_tracks(args.tracks)

    placed_macros, width, height = place_macros(settings, instances, masters)
    print(f"floorplan: {len(placed_macros)} macros in {RASTERS} raster slices")
    pins, groups = place_pins(settings, ports, tracks)
    for edge, names in groups.items():
        print(f"floorplan: {len(names)} pins on the {edge} edge")

    out = Path(args.out)
    write_tcl(out, settings, placed_macros, pins, (width, height))
    write_settings(out, settings)
    print(f"floorplan: wrote {out}/outline.tcl macros.tcl blockages.tcl pins.tcl settings.tcl")


if __name__ == "__main__":
    main()
