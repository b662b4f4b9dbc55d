"""Read-back of the hand-off views"""

import argparse
import gzip
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import views_pins  # noqa: E402

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []
        self.failures = 0

    def say(self, text):
        print(f"views-check: {text}")
        self.lines.append(text)

    def check(self, passed, text):
        self.say(f"{'ok  ' if passed else 'FAIL'} {text}")
        if not passed:
            self.failures += 1
        return passed

    def close(self):
        self.say(f"result {'PASS' if self.failures == 0 else 'FAIL'}")
        Path(self.path).write_text("\n".join(self.lines) + "\n")
        return 0 if self.failures == 0 else 1


def polygon_region(db, points, dbu):
    return db.Region(db.Polygon([db.Point(round(x / dbu), round(y / dbu)) for x, y in points]))


def labelled_pins(db, cell, pin_layer, label_layer):
    """Each pin shape with the name of the label that lies on it."""
    labels = []
    for shape in cell.shapes(label_layer).each(db.Shapes.STexts):
        text = shape.text
        labels.append((text.string, db.Point(text.x, text.y)))
    pins = []
    for shape in cell.shapes(pin_layer).each():
        box = shape.bbox()
        names = {name for name, point in labels if box.contains(point)}
        pins.append((box, names))
    return pins


def check_lef(db, args, outline, def_pins, sources, report):
    """The abstract in KLayout: pins, outline, notch and supplies."""
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [args.tech_lef]
    options.lefdef_config = config
    try:
        layout.read(args.lef, options)
    except RuntimeError as error:
        report.check(False, f"LEF {args.lef} unreadable: {str(error).splitlines()[0]}")
        return
    cell = layout.cell("prx")
    if not report.check(cell is not None, f"LEF {args.lef} holds the macro prx"):
        return
    dbu = layout.dbu
    layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}

    # signal pins against the DEF
    found = {}
    for name, index in layers.items():
        if not name.endswith(".PIN") or name[:-4] in ("M8", "M9"):
            continue
        label = layers.get(name[:-4] + ".LABEL")
        if label is None:
            continue
        for box, names in labelled_pins(db, cell, index, label):
            for pin in names:
                found[pin] = (name[:-4], box)
    expected = {pin["name"]: pin for pin in def_pins}
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    report.check(not missing and not extra, f"LEF signal pins {len(found)} against {len(expected)} in the DEF"
                 + (f", missing {missing[:5]}" if missing else "") + (f", extra {extra[:5]}" if extra else ""))
    moved = []
    for name, (layer, box) in found.items():
        if name not in expected:
            continue
        x0, y0, x1, y1 = expected[name]["rect"]
        want = db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
        if layer != expected[name]["layer"] or box != want:
            moved.append(name)
    report.check(not moved, f"LEF pins on the DEF's layer and place ({len(moved)} differ{', ' + ', '.join(moved[:5]) if moved else ''})")
    sides = {}
    edges = views_pins.edges(outline)
    for name, (layer, box) in found.items():
        side = views_pins.side_of((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu), edges)
        sides.setdefault(side, []).append(name)
    report.check(None not in sides, "every LEF pin lies on an edge of the outline")
    for side, names in sorted(sides.items(), key=lambda item: str(item[0])):
        report.say(f"     {len(names):5d} pins on the {side}")

    # outline: obstructions over exactly the L, nothing in the notch
    die = polygon_region(db, outline, dbu)
    square = db.Region(die.bbox())
    notch = square - die
    report.say(f"     outline {die.area() * dbu * dbu:.1f} um2 in a {die.bbox().width() * dbu:.2f} um square, "
               f"notch {notch.area() * dbu * dbu:.1f} um2")
    report.check(not notch.is_empty(), "the DEF's outline has a notch")
    for layer in SIGNAL_LAYERS:
        index = layers.get(f"{layer}.OBS")
        region = db.Region(cell.shapes(index)) if index is not None else db.Region()
        report.check(not region.is_empty() and (region ^ die).is_empty(),
                     f"{layer} obstruction covers the L outline exactly, notch open")
    # KLayout draws the macro's SIZE, the bounding square, as its outline layer.
    in_notch = [name for name, index in layers.items()
                if name != "OUTLINE" and not (db.Region(cell.shapes(index)) & notch.sized(-1)).is_empty()]
    report.check(not in_notch, f"no LEF shape inside the notch{' (' + ', '.join(in_notch) + ')' if in_notch else ''}")

    # supply pins: straps on M8 and M9, a bump port at every feed point
    for layer in ("M8", "M9"):
        index = layers.get(f"{layer}.PIN")
        count = cell.shapes(index).size() if index is not None else 0
        report.check(count > 0, f"{count} supply pin shapes on {layer}")
    pins = labelled_pins(db, cell, layers["M9.PIN"], layers["M9.LABEL"]) if "M9.LABEL" in layers else []
    for net, points in sources.items():
        bumps = 0
        for layer, x, y in points:
            point = db.Point(round(x / dbu), round(y / dbu))
            if any(box.contains(point) and net in names for box, names in pins):
                bumps += 1
        report.check(bumps == len(points), f"{net} bump ports at {bumps} of {len(points)} feed points")


def check_gds(db, args, outline, def_pins, report):
    """The merged GDS in KLayout: top cell, outline, pin labels and notch."""
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        report.check(False, f"GDS {args.gds} unreadable: {str(error).splitlines()[0]}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if not report.check(tops == ["prx"], f"GDS {args.gds} has the one top cell prx ({', '.join(tops)})"):
        return
    cell = layout.cell("prx")
    dbu = layout.dbu
    die = polygon_region(db, outline, dbu)
    report.check(cell.bbox() == die.bbox(), f"GDS extent {cell.bbox().width() * dbu:.3f} by {cell.bbox().height() * dbu:.3f} um")

    # read the kit's layer names from the technology's layer map
    names = {}
    technology = Path(args.lyt).read_text()
    for name, number, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", technology):
        names[(int(number), int(datatype))] = name
    by_name = {name: key for key, name in names.items()}
    index = {(layout.get_info(i).layer, layout.get_info(i).datatype): i for i in layout.layer_indexes()}

    # outline on the die area layer
    key = by_name.get("DIEAREA")
    outline_shapes = db.Region(cell.shapes(index[key])) if key in index else db.Region()
    report.check(not outline_shapes.is_empty() and (outline_shapes ^ die).is_empty(), "GDS die area is the L outline")

    # pin labels against the DEF
    labels = set()
    for (number, datatype), name in names.items():
        if name.endswith(".LABEL") and (number, datatype) in index:
            for shape in cell.shapes(index[(number, datatype)]).each(db.Shapes.STexts):
                labels.add(shape.text.string)
    expected = {pin["name"] for pin in def_pins}
    missing = sorted(expected - labels)
    report.check(not missing, f"GDS pin labels for {len(expected) - len(missing)} of {len(expected)} signal pins"
                 + (f", missing {missing[:5]}" if missing else ""))

    # nothing of the kit's layers inside the notch
    notch = (db.Region(die.bbox()) - die).sized(-1)
    kit, other = [], []
    for (number, datatype), i in index.items():
        if names.get((number, datatype)) == "DIEAREA":
            continue
        it = cell.begin_shapes_rec_overlapping(i, notch.bbox())
        inside = db.Region(it) & notch
        if inside.is_empty():
            continue
        (kit if (number, datatype) in names else other).append(f"{number}/{datatype}")
    report.check(not kit, f"no shape of a kit layer inside the notch{' (' + ', '.join(kit) + ')' if kit else ''}")
    if other:
        report.say(f"note layers outside the kit's layer map with shapes in the notch: {', '.join(other)}")


def layout_command(args):
    import klayout.db as db

    report = Report(args.report)
    outline, def_pins = views_pins.read_def_pins(args.def_path)
    sources = tomllib.loads(Path(args.sources).read_text())["power"]["sources"]
    check_lef(db, args, outline, def_pins, sources, report)
    if args.gds:
        check_gds(db, args, outline, def_pins, report)
    return report.close()


def wrapper_command(args):
    """A top that holds the block once, for timing its Liberty model."""
    text = Path(args.netlist).read_text()
    module = re.search(r"^module\s+prx\s*\((.*?)\);(.*?)^\s*(?:wire|[A-Za-z]\w*\s+\\?\S+\s*\()", text, re.S | re.M)
    if not module:
        sys.exit(f"views-check: no module prx in {args.netlist}")
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", module.group(2), re.M)
    if not ports:
        sys.exit(f"views-check: no port declarations in {args.netlist}")
    lines = [f"module {args.top} ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {(width or '').strip()} {name};".replace("  ;", ";") for direction, width, name in ports]
    lines.append("  prx u_prx (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"views-check: wrapper {args.top} with {len(ports)} ports written to {args.out}")
    return 0


def libs_command(args):
    """Run-time copies of the libraries with the enabled clock gates' arcs unconditional.

    The kit's clock gates pass the clock under the condition (ENA) + (!ENA * SE).
    OpenSTA passes no rising edge through a gate whose SE is held at 1, so in
    shift the registers behind the gates would go untimed.
    """
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in map(Path, args.libs):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            lines = handle.readlines()
        kept, dropped = [], 0
        cell = related = kind = ""
        for line in lines:
            found = re.match(r"\s*cell\s*\(\s*\"?([^)\"]+)", line)
            if found:
                cell = found.group(1)
            if re.match(r"\s*timing\s*\(", line):
                related = kind = ""
            found = re.match(r'\s*related_pin\s*:\s*"?(\w+)', line)
            if found:
                related = found.group(1)
            found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if found:
                kind = found.group(1)
            when = re.match(r'\s*when\s*:\s*"([^"]*)"', line)
            if (cell.startswith("ICG") and related == "CLK" and kind.startswith("combinational") and when
                    and re.search(r"(?<!!)ENA", when.group(1))):
                dropped += 1
                continue
            kept.append(line)
        target = out / path.name.removesuffix(".gz")
        target.write_text("".join(kept))
        print(f"views-check: {target}, {dropped} conditions dropped from clock gate arcs")
        if dropped == 0:
            sys.exit(f"views-check: no clock gate arc with a condition in {path}")
    return 0


def read_results(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        key, value = line.split("\t")
        values[key] = float(value)
    return values


def compare_command(args):
    """Worst slack of the read-back against sign-off's, per mode and corner."""
    report = Report(args.report)
    try:
        figures = json.loads(Path(args.signoff).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        report.check(False, f"sign-off report {args.signoff} unreadable ({error})")
        return report.close()
    report.say(f"slack against {args.signoff}, tolerance {args.tolerance:g} ps")
    report.say(f"     {'mode':<6} {'corner':<6} {'side':<6} {'views':>9} {'sign-off':>9} {'diff':>7}")
    for item in args.runs:
        mode, corner = item.split("/")
        path = Path(args.results) / f"{mode}_{corner}.tsv"
        try:
            mine = read_results(path)
        except (OSError, ValueError) as error:
            report.check(False, f"{mode} {corner}: no read-back result ({error})")
            continue
        for side in ("setup", "hold"):
            key = f"{side}_slack_{mode}_{corner}_ns"
            if key not in figures or side not in mine:
                report.check(False, f"{mode} {corner} {side}: no figure {key} in sign-off's report or none read back")
                continue
            theirs = 1000 * figures[key]
            diff = mine[side] - theirs
            report.check(abs(diff) <= args.tolerance,
                         f"{mode:<6} {corner:<6} {side:<6} {mine[side]:9.1f} {theirs:9.1f} {diff:+7.1f}")
    return report.close()


def model_command(args):
    """Port slack through the Liberty model against the flat block."""
    report = Report(args.report)

    def table(path):
        rows = {}
        for line in Path(path).read_text().splitlines()[1:]:
            port, side, slack = line.split("\t")
            rows[(port, side)] = float(slack)
        return rows

    try:
        flat, model = table(args.flat), table(args.model)
    except (OSError, ValueError) as error:
        report.check(False, f"no port slack to compare ({error})")
        return report.close()
    report.check(bool(flat), f"port slack of the flat block in {args.flat}")
    report.say(f"port slack, flat block against the model {args.lib}, tolerance {args.tolerance:g} ps")
    report.say(f"     {'port':<16} {'side':<5} {'flat':>8} {'model':>8} {'diff':>7}")
    for key in flat:
        if key not in model:
            report.check(False, f"{key[0]} {key[1]}: no slack through the model")
            continue
        diff = model[key] - flat[key]
        report.check(abs(diff) <= args.tolerance, f"{key[0]:<16} {key[1]:<5} {flat[key]:8.1f} {model[key]:8.1f} {diff:+7.1f}")

    # worst hold of the sampled ports on each side
    for name, rows in (("flat", flat), ("model", model)):
        holds = {port: slack for (port, side), slack in rows.items() if side == "min"}
        if holds:
            port = min(holds, key=holds.get)
            report.say(f"     worst hold, {name:<5} {holds[port]:8.1f} ps at {port}")
    return report.close()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    layout = commands.add_parser("layout", help="LEF and GDS in KLayout")
    layout.add_argument("--lef", required=True)
    layout.add_argument("--tech-lef", required=True)
    layout.add_argument("--gds")
    layout.add_argument("--lyt", required=True, help="KLayout technology of the kit, for its layer map")
    layout.add_argument("--def", dest="def_path", required=True)
    layout.add_argument("--sources", required=True, help="feed points (flow/power_sources.toml)")
    layout.add_argument("--report", required=True)

    wrapper = commands.add_parser("wrapper", help="top that holds the block's model")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", default="prx_model_top")
    wrapper.add_argument("--out", required=True)

    libs = commands.add_parser("libs", help="libraries with unconditional clock gate arcs")
    libs.add_argument("--out", required=True)
    libs.add_argument("libs", nargs="+")

    compare = commands.add_parser("compare", help="slack against sign-off")
    compare.add_argument("--signoff", required=True, help="report.json of a sign-off slack run")
    compare.add_argument("--results", required=True, help="folder of MODE_CORNER.tsv from the read-back")
    compare.add_argument("--runs", nargs="+", required=True, help="MODE/CORNER pairs")
    compare.add_argument("--tolerance", type=float, default=5.0, help="ps")
    compare.add_argument("--report", required=True)

    model = commands.add_parser("model", help="model against the flat block")
    model.add_argument("--flat", required=True)
    model.add_argument("--model", required=True)
    model.add_argument("--lib", required=True)
    model.add_argument("--tolerance", type=float, default=5.0, help="ps")
    model.add_argument("--report", required=True)

    args = parser.parse_args()
    handler = {"layout": layout_command, "wrapper": wrapper_command, "libs": libs_command, "compare": compare_command,
               "model": model_command}
    return handler[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
