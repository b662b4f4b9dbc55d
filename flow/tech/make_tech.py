#!/usr/bin/env python3
"""Technology set-up for Sagamore-PRX on ASAP7."""

import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import sys

GENERATOR = "flow/tech/make_tech.py"

# Threshold flavours in use, by Liberty name and cell suffix
FLAVOURS = {"LVT": "L", "SLVT": "SL"}
BASE_FLAVOUR = "LVT"
SLVT_MAX_SHARE = 0.35

CORNERS = ["SS", "TT", "FF"]
CORNER_ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]

MACRO = "fakeregfile_128x64"
CLOCK_GATE = "ICGx1_ASAP7_75t_L"
PORT_DRIVER = "BUFx4_ASAP7_75t_L"
TIE_HIGH = ("TIEHIx1_ASAP7_75t_L", "H")
TIE_LOW = ("TIELOx1_ASAP7_75t_L", "L")
TAP_CELL = "TAPCELL_ASAP7_75t_L"

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
MIN_ROUTING_LAYER = "M2"
MIN_CLOCK_ROUTING_LAYER = "M4"

# Scan twins: each flop that synthesis may use, and the scan flop that
# replaces it. The scan flops have QN only, like the flops given here.
SCAN_TWINS = {
    "DFFHQNx1": "SDFHx1",
    "DFFHQNx2": "SDFHx2",
    "DFFHQNx3": "SDFHx3",
}

# Don't-use patterns, each with its reason. A pattern that matches no cell
# of the loaded libraries stops the script.
DONT_USE = {
    "synthesis": [
        ("*x1p*_ASAP7*", "fractional drive strengths; the kit's platform bars them because their pin access crowds the router"),
        ("*xp*_ASAP7*", "fractional drive strengths; the kit's platform bars them because their pin access crowds the router"),
        ("DFFHQx4_ASAP7*", "no scan twin with a Q output (SDFH has QN only), so scan insertion could not swap it"),
        ("DFFLQx4_ASAP7*", "no scan twin with a Q output (SDFL has QN only), so scan insertion could not swap it"),
        ("SDF*_ASAP7*", "scan flops are swapped in after the floorplan, from DFFHQN"),
        ("DHL*_ASAP7*", "the design has no latches; DLLx1 stays free for the lockup latches of scan stitching"),
        ("DLL*_ASAP7*", "the design has no latches; DLLx1 stays free for the lockup latches of scan stitching"),
        ("ICGx2*_ASAP7*", "inferred clock gates use ICGx1, the cell of the clock-gate wrapper; the clock tree sizes them"),
        ("ICGx3*_ASAP7*", "inferred clock gates use ICGx1, the cell of the clock-gate wrapper; the clock tree sizes them"),
        ("ICGx4*_ASAP7*", "inferred clock gates use ICGx1, the cell of the clock-gate wrapper; the clock tree sizes them"),
        ("ICGx5*_ASAP7*", "inferred clock gates use ICGx1, the cell of the clock-gate wrapper; the clock tree sizes them"),
        ("ICGx6*_ASAP7*", "inferred clock gates use ICGx1, the cell of the clock-gate wrapper; the clock tree sizes them"),
        ("ICGx8*_ASAP7*", "inferred clock gates use ICGx1, the cell of the clock-gate wrapper; the clock tree sizes them"),
        ("CKINVDC*_ASAP7*", "clock inverters are left to the clock tree"),
    ],
    "clock_tree": [
        ("*_ASAP7_75t_SL", "the tree is built in LVT, to leave the SLVT share to data paths and keep clock leakage down"),
        ("*x1p*_ASAP7*", "fractional drive strengths cannot hold the 60 ps clock-pin slew"),
        ("*xp*_ASAP7*", "fractional drive strengths cannot hold the 60 ps clock-pin slew"),
        ("BUFx2_ASAP7*", "too weak for the 60 ps clock-pin slew over a leaf cluster"),
        ("BUFx3_ASAP7*", "too weak for the 60 ps clock-pin slew over a leaf cluster"),
        ("SDF*_ASAP7*", "scan flops are placed by scan insertion only"),
    ],
    "hold": [
        ("*_ASAP7_75t_SL", "SLVT is the fastest flavour, so it buys the least delay per cell and uses the SLVT share"),
        ("INVxp*_ASAP7*", "weak inverters; hold repair uses buffers and the HB delay cells"),
        ("BUFx10_ASAP7*", "large drivers add area and load without useful delay"),
        ("BUFx12*_ASAP7*", "large drivers add area and load without useful delay"),
        ("BUFx16f_ASAP7*", "large drivers add area and load without useful delay"),
        ("BUFx24_ASAP7*", "large drivers add area and load without useful delay"),
        ("CKINVDC*_ASAP7*", "clock inverters are for the clock tree"),
        ("SDF*_ASAP7*", "scan flops are placed by scan insertion only"),
    ],
}


def fail(message):
    print(f"make_tech: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        return stream.read()


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.md5(stream.read()).hexdigest()


def lef_statements(body):
    body = re.sub(r"#[^\n]*", "", body)
    body = re.sub(r'"[^"]*"', "", body, flags=re.S)
    for statement in body.split(";"):
        words = statement.split()
        if words:
            yield words


def parse_layers(tech_lef):
    text = read_text(tech_lef)
    layers = []
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        layer = {"name": name}
        for words in lef_statements(body):
            key = words[0]
            if key == "TYPE":
                layer["type"] = words[1]
            elif key == "DIRECTION":
                layer["direction"] = words[1]
            elif key == "PITCH":
                layer["pitch"] = [float(value) for value in words[1:]]
            elif key == "WIDTH" and len(words) == 2 and "width" not in layer:
                layer["width"] = float(words[1])
            elif key == "OFFSET":
                layer["offset"] = [float(value) for value in words[1:]]
        if layer.get("type") == "ROUTING":
            layers.append(layer)
    if not layers:
        fail(f"no routing layers in {tech_lef}")
    return layers


def parse_site(cell_lef):
    text = read_text(cell_lef)
    match = re.search(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M)
    if not match:
        fail(f"no SITE in {cell_lef}")
    site = {"name": match.group(1)}
    for words in lef_statements(match.group(2)):
        if words[0] == "SIZE":
            site["width"], site["height"] = float(words[1]), float(words[3])
        elif words[0] == "CLASS":
            site["class"] = words[1]
        elif words[0] == "SYMMETRY":
            site["symmetry"] = words[1:]
    return site


def parse_macro_size(macro_lef, name):
    text = read_text(macro_lef)
    match = re.search(rf"^MACRO\s+{name}\s*\n(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        fail(f"no MACRO {name} in {macro_lef}")
    for words in lef_statements(match.group(1)):
        if words[0] == "SIZE":
            return float(words[1]), float(words[3])
    fail(f"MACRO {name} has no SIZE")


def parse_tracks(make_tracks):
    tracks = []
    pattern = re.compile(r"make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)")
    for line in read_text(make_tracks).splitlines():
        match = pattern.search(line)
        if match:
            name, x_offset, x_pitch, y_offset, y_pitch = match.groups()
            tracks.append({"layer": name, "x_offset": float(x_offset), "x_pitch": float(x_pitch),
                           "y_offset": float(y_offset), "y_pitch": float(y_pitch)})
    if not tracks:
        fail(f"no make_tracks lines in {make_tracks}")
    return tracks


def check_tracks(tracks, layers, site):
    by_name = {layer["name"]: layer for layer in layers}
    for name in SIGNAL_LAYERS + SUPPLY_LAYERS:
        rows = [track for track in tracks if track["layer"] == name]
        if not rows:
            fail(f"the kit's track file has no tracks on {name}")
        layer = by_name[name]
        if name == "M2":
            # M2 repeats once a row, with wider first and last pitches
            periods = {round(track["y_pitch"], 4) for track in rows}
            if periods != {round(site["height"], 4)}:
                fail(f"M2 tracks repeat every {periods}, not every row ({site['height']})")
            continue
        preferred = rows[0]["x_pitch"] if layer["direction"] == "VERTICAL" else rows[0]["y_pitch"]
        if abs(preferred - layer["pitch"][0]) > 1e-6:
            fail(f"{name}: track pitch {preferred} differs from the LEF pitch {layer['pitch'][0]}")


def liberty_header(path):
    text = read_text(path)[:20000]
    header = {}
    for key in ("nom_voltage", "nom_temperature", "time_unit", "capacitive_load_unit"):
        match = re.search(rf"{key}\s*(?::\s*\"?([^;\"]+)\"?|\(([^)]*)\))", text)
        if match:
            header[key] = (match.group(1) or match.group(2)).strip()
    return header


def liberty_cells(path):
    return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", read_text(path), re.M)


def find_one(pattern):
    matches = sorted(glob.glob(pattern))
    if len(matches) != 1:
        fail(f"expected one file for {pattern}, found {len(matches)}")
    return matches[0]


def pattern_matches(pattern, name):
    regex = "^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$"
    return re.match(regex, name) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/tech")
    args = parser.parse_args()

    platform = os.path.realpath(args.platform)
    libraries = os.path.join(platform, "lib", "NLDM")
    print(f"make_tech: reading {platform}")

    # Read layers, site and tracks
    tech_lef = find_one(os.path.join(platform, "lef", "asap7_tech_1x_*.lef"))
    layers = parse_layers(tech_lef)
    cell_lefs = {flavour: find_one(os.path.join(platform, "lef", f"asap7sc7p5t_28_{suffix}_1x_*.lef"))
                 for flavour, suffix in FLAVOURS.items()}
    site = parse_site(cell_lefs[BASE_FLAVOUR])
    for flavour, path in cell_lefs.items():
        if parse_site(path) != site:
            fail(f"{flavour} cells use another site than {BASE_FLAVOUR}")
    track_file = os.path.join(platform, "openRoad", "make_tracks.tcl")
    tracks = parse_tracks(track_file)
    check_tracks(tracks, layers, site)
    names = [layer["name"] for layer in layers]
    for name in SIGNAL_LAYERS + SUPPLY_LAYERS:
        if name not in names:
            fail(f"layer {name} is not in {tech_lef}")
    print(f"make_tech: {len(layers)} routing layers, site {site['name']} {site['width']} x {site['height']} um")

    # Collect the Liberty files of each corner
    corners = {}
    for corner in CORNERS:
        files = []
        for flavour in FLAVOURS:
            for group in LIBRARY_GROUPS:
                files.append(find_one(os.path.join(libraries, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*")))
        header = liberty_header(files[0])
        corners[corner] = {"role": CORNER_ROLES[corner], "libs": files,
                           "voltage": float(header["nom_voltage"]), "temperature": float(header["nom_temperature"])}
        print(f"make_tech: corner {corner}: {len(files)} libraries, {header['nom_voltage']} V, {header['nom_temperature']} C")
    if corners["SS"]["voltage"] != 0.63 or corners["SS"]["temperature"] != 100:
        fail("the slow corner is not 0.63 V, 100 C")

    # Macro views; the kit ships a typical Liberty view only
    macro_lib = find_one(os.path.join(libraries, f"{MACRO}.lib"))
    macro_lef = find_one(os.path.join(platform, "lef", f"{MACRO}.lef"))
    macro_header = liberty_header(macro_lib)
    if float(macro_header["nom_voltage"]) != 0.7:
        fail(f"{MACRO} Liberty is not the typical view")
    if glob.glob(os.path.join(libraries, f"{MACRO}_*.lib*")):
        fail(f"{MACRO} now has corner views: revisit the typical-only derate")
    macro_width, macro_height = parse_macro_size(macro_lef, MACRO)

    # Check every named cell and pattern against the slow libraries
    cells = set()
    for path in corners["SS"]["libs"]:
        cells.update(liberty_cells(path))
    for cell in [CLOCK_GATE, PORT_DRIVER, TIE_HIGH[0], TIE_LOW[0]] + \
            [f"{flop}_ASAP7_75t_L" for flop in SCAN_TWINS] + [f"{scan}_ASAP7_75t_L" for scan in SCAN_TWINS.values()]:
        if cell not in cells:
            fail(f"cell {cell} is not in the slow libraries")
    for stage, rules in DONT_USE.items():
        for pattern, _ in rules:
            if not any(pattern_matches(pattern, cell) for cell in cells):
                fail(f"don't-use pattern {pattern} ({stage}) matches no cell")
    if any(pattern_matches(pattern, CLOCK_GATE) for pattern, _ in DONT_USE["synthesis"]):
        fail(f"the synthesis don't-use list bars the clock gate {CLOCK_GATE}")
    print(f"make_tech: {len(cells)} cells in the slow libraries, don't-use patterns checked")

    sources = [tech_lef, track_file, macro_lib, macro_lef] + list(cell_lefs.values()) + \
        [path for corner in corners.values() for path in corner["libs"]]
    setup = {
        "generator": GENERATOR,
        "platform": platform,
        "sources": {os.path.relpath(path, platform): digest(path) for path in sources},
        "layers": layers,
        "signal_layers": SIGNAL_LAYERS,
        "supply_layers": SUPPLY_LAYERS,
        "min_routing_layer": MIN_ROUTING_LAYER,
        "max_routing_layer": SIGNAL_LAYERS[-1],
        "min_clock_routing_layer": MIN_CLOCK_ROUTING_LAYER,
        "tracks": tracks,
        "site": site,
        "tech_lef": tech_lef,
        "cell_lefs": cell_lefs,
        "flavours": FLAVOURS,
        "base_flavour": BASE_FLAVOUR,
        "slvt_max_share": SLVT_MAX_SHARE,
        "corners": corners,
        "macro": {"name": MACRO, "lef": macro_lef, "lib_typical": macro_lib,
                  "width_um": macro_width, "height_um": macro_height, "derate": 0.10},
        "clock_gate": CLOCK_GATE,
        "port_driver": PORT_DRIVER,
        "tie_high": list(TIE_HIGH),
        "tie_low": list(TIE_LOW),
        "tap_cell": TAP_CELL,
        "scan_twins": {f"{flop}_ASAP7_75t_L": f"{scan}_ASAP7_75t_L" for flop, scan in SCAN_TWINS.items()},
        "dont_use": {stage: [{"pattern": pattern, "reason": reason} for pattern, reason in rules]
                     for stage, rules in DONT_USE.items()},
    }

    os.makedirs(args.out, exist_ok=True)
    stamp = f"Generated by {GENERATOR} from {platform}. Do not edit."

    # Write the JSON record
    with open(os.path.join(args.out, "tech.json"), "w") as stream:
        json.dump(setup, stream, indent=2)
        stream.write("\n")

    # Write the Tcl settings
    lines = [f"# {stamp}", ""]
    lines += ["# Views", f"set tech(lef) {tech_lef}",
              f"set tech(cell_lefs) [list {' '.join(cell_lefs.values())}]",
              f"set tech(macro_lef) {macro_lef}", f"set tech(macro_lib_typical) {macro_lib}", ""]
    for corner, data in corners.items():
        lines += [f"# Corner {corner} ({data['role']}, {data['voltage']} V, {data['temperature']:g} C)",
                  f"set tech(libs_{corner.lower()}) [list \\"]
        lines += [f"  {path} \\" for path in data["libs"]]
        lines += ["]", ""]
    lines += ["# Site and layers", f"set tech(site) {site['name']}",
              f"set tech(site_width) {site['width']}", f"set tech(site_height) {site['height']}",
              f"set tech(signal_layers) [list {' '.join(SIGNAL_LAYERS)}]",
              f"set tech(supply_layers) [list {' '.join(SUPPLY_LAYERS)}]",
              f"set tech(min_routing_layer) {MIN_ROUTING_LAYER}", f"set tech(max_routing_layer) {SIGNAL_LAYERS[-1]}",
              f"set tech(min_clock_routing_layer) {MIN_CLOCK_ROUTING_LAYER}"]
    for layer in layers:
        lines.append(f"set tech(layer,{layer['name']}) [list direction {layer.get('direction', '-').lower()} "
                     f"pitch {layer['pitch'][0]} width {layer.get('width', 0)}]")
    lines += ["", "# Cells", f"set tech(clock_gate) {CLOCK_GATE}", f"set tech(port_driver) {PORT_DRIVER}",
              f"set tech(tie_high) [list {' '.join(TIE_HIGH)}]", f"set tech(tie_low) [list {' '.join(TIE_LOW)}]",
              f"set tech(tap_cell) {TAP_CELL}", f"set tech(base_flavour) {BASE_FLAVOUR}",
              f"set tech(slvt_suffix) _ASAP7_75t_{FLAVOURS['SLVT']}",
              "", "# SLVT share of instances, at most", f"set tech(slvt_max_share) {SLVT_MAX_SHARE}", ""]
    lines.append("# Scan twins")
    lines += [f"set tech(scan_twin,{flop}) {scan}" for flop, scan in setup["scan_twins"].items()]
    for stage, rules in DONT_USE.items():
        lines += ["", f"# Don't use in {stage.replace('_', ' ')}", f"set tech(dont_use_{stage}) {{}}"]
        for pattern, reason in rules:
            lines += [f"# {reason}", f"lappend tech(dont_use_{stage}) {pattern}"]
    with open(os.path.join(args.out, "tech.tcl"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # Write the make settings
    lines = [f"# {stamp}", ""]
    lines += [f"TECH_LEF := {tech_lef}", f"TECH_CELL_LEFS := {' '.join(cell_lefs.values())}",
              f"TECH_MACRO_LEF := {macro_lef}", f"TECH_MACRO_LIB_TYPICAL := {macro_lib}", ""]
    for corner, data in corners.items():
        lines.append(f"# Corner {corner} ({data['role']}, {data['voltage']} V, {data['temperature']:g} C)")
        lines.append(f"TECH_LIBS_{corner} := \\")
        lines += [f"  {path} \\" for path in data["libs"][:-1]] + [f"  {data['libs'][-1]}", ""]
    lines += [f"TECH_SITE := {site['name']}", f"TECH_MIN_ROUTING_LAYER := {MIN_ROUTING_LAYER}",
              f"TECH_MAX_ROUTING_LAYER := {SIGNAL_LAYERS[-1]}",
              f"TECH_MIN_CLOCK_ROUTING_LAYER := {MIN_CLOCK_ROUTING_LAYER}",
              f"TECH_CLOCK_GATE := {CLOCK_GATE}", f"TECH_PORT_DRIVER := {PORT_DRIVER}",
              f"TECH_TAP_CELL := {TAP_CELL}", f"TECH_SLVT_MAX_SHARE := {SLVT_MAX_SHARE}"]
    for stage, rules in DONT_USE.items():
        variable = f"TECH_DONT_USE_{stage.upper()}"
        lines += ["", f"# Don't use in {stage.replace('_', ' ')}", f"{variable} :="]
        for pattern, reason in rules:
            lines += [f"# {reason}", f"{variable} += {pattern}"]
    with open(os.path.join(args.out, "tech.mk"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # Write the routing tracks
    lines = [f"# {stamp}", f"# Tracks of {os.path.relpath(track_file, platform)}, checked against the LEF pitches", ""]
    for track in tracks:
        lines.append(f"make_tracks {track['layer']} -x_offset {track['x_offset']} -x_pitch {track['x_pitch']} "
                     f"-y_offset {track['y_offset']} -y_pitch {track['y_pitch']}")
    with open(os.path.join(args.out, "tracks.tcl"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    print(f"make_tech: wrote tech.json, tech.tcl, tech.mk and tracks.tcl in {args.out}")


if __name__ == "__main__":
    main()
