"""Shared layout inputs"""

import gzip
import re
import tomllib
from pathlib import Path

SETTINGS = Path(__file__).with_name("pnr.toml")

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_settings(path=None):
    """Layout settings. A file that names a base takes that file's settings and replaces the keys it gives."""
    path = Path(path or SETTINGS)
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    base = settings.pop("base", None)
    if base is None:
        return settings
    merged = read_settings(path.parent / base)
    for section, values in settings.items():
        if not isinstance(values, dict) or section not in merged:
            merged[section] = values
            continue
        for key, value in values.items():
            if key not in merged[section]:
                raise SystemExit(f"{path}: [{section}] {key} is not a setting of {base}")
            merged[section][key] = value
    return merged


def open_text(path):
    path = str(path)
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_lef_masters(paths):
    """Size and class of every MACRO in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"width": 0.0, "height": 0.0, "class": ""}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_netlist(path, top=None):
    """Ports (name, direction, width) and instances (name, master) of the top module."""
    text = open_text(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.split(r"\bmodule\s+", text)[1:]
    body = None
    for module in modules:
        name = re.match(r"([\w$]+)", module).group(1)
        if top is None or name == top:
            body = module
            if top is not None:
                break
    if body is None:
        raise SystemExit(f"netlist {path}: module {top} not found")

    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction = match.group(1)
        high = int(match.group(3)) if match.group(2) else None
        low = int(match.group(4)) if match.group(2) else None
        for name in match.group(5).split(","):
            name = name.strip()
            if high is None:
                ports.append((name, direction, None))
            else:
                step = 1 if high >= low else -1
                for bit in range(low, high + step, step):
                    ports.append((name, direction, bit))

    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for match in pattern.finditer(body):
        master, name = match.group(1), match.group(2)
        if master in KEYWORDS:
            continue
        if name.startswith("\\"):
            name = name[1:]
        instances.append((name, master))
    return ports, instances


def port_name(name, bit):
    return name if bit is None else f"{name}[{bit}]"


def l_polygon(side, inset=0.0):
    """Bounding square of the given side with its north-east quadrant removed, inset on every edge."""
    half = side / 2
    return [
        (inset, inset),
        (side - inset, inset),
        (side - inset, half - inset),
        (half - inset, half - inset),
        (half - inset, side - inset),
        (inset, side - inset),
    ]


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def snap(value, step, mode="nearest"):
    count = value / step
    if mode == "up":
        count = -(-count // 1) if abs(count - round(count)) > 1e-6 else round(count)
    elif mode == "down":
        count = count // 1 if abs(count - round(count)) > 1e-6 else round(count)
    else:
        count = round(count)
    return round(count * step, 4)


def read_def(path):
    """Die, rows, components, pins, blockages and nets of a DEF, in um."""
    text = open_text(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    um = lambda value: int(value) / units
    design = {"units": units, "rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}, "special": []}

    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    points = [(um(x), um(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    design["die"] = points

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((um(x), um(y), um(x) + int(count_x) * um(step_x), site))

    def section(name):
        start = re.search(rf"^{name} \d+ ;", text, re.M)
        if not start:
            return ""
        end = text.index(f"END {name}", start.end())
        return text[start.end():end]

    for entry in section("COMPONENTS").split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1].replace("\\", ""), words[2]
        status = next((w for w in ("PLACED", "FIXED", "FIRM", "COVER") if w in words), "UNPLACED")
        x = y = None
        orient = "N"
        if status != "UNPLACED":
            index = words.index(status)
            x, y, orient = um(words[index + 2]), um(words[index + 3]), words[index + 5]
        design["components"][name] = {"master": master, "x": x, "y": y, "orient": orient, "status": status}

    for entry in section("PINS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        pin = {"layers": [], "x": None, "y": None, "special": "SPECIAL" in words}
        pin["direction"] = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        for layer in re.finditer(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            pin["layers"].append((layer.group(1), *(um(v) for v in layer.groups()[1:])))
        place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if place:
            pin["x"], pin["y"], pin["orient"] = um(place.group(1)), um(place.group(2)), place.group(3)
        design["pins"][name] = pin

    for entry in section("BLOCKAGES").split(";"):
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not box:
            continue
        layer = re.search(r"LAYER (\S+)", entry)
        kind = layer.group(1) if layer else "PLACEMENT"
        design["blockages"].append((kind, *(um(v) for v in box.groups())))

    for entry in section("NETS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
        design["nets"][name] = {"pins": pins, "layers": layers}

    for entry in section("SPECIALNETS").split(";"):
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+)[^)]*\) \( (\*|-?\d+) (\*|-?\d+)", entry):
            layer, width, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            design["special"].append((layer, um(width), um(x0), um(y0), um(x1), um(y1)))
    return design

