#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import floorplan
import layout_data as data

HORIZONTAL = {"M2", "M4", "M6", "M8"}
SIGNAL_TOP = 7
BUFFERS = ("BUF", "INV", "HB", "CKINV")


class Check:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def expect(self, condition, what, detail=""):
        if condition:
            self.passed += 1
            print(f"PASS {what}")
        else:
            self.failed += 1
            print(f"FAIL {what}{': ' + detail if detail else ''}")

    def skip(self, what, reason):
        print(f"SKIP {what}: {reason}")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def component_box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_outline(check, settings, design, masters):
    side, margin, die, core = floorplan.outline(settings)
    half = side / 2
    check.expect(sorted(design["die"]) == sorted((round(x, 3), round(y, 3)) for x, y in die),
                 f"die is the L of side {side} um", f"die {design['die']}")

    # utilization of the L-shaped core
    core_area = data.polygon_area(core)
    used = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None or component["x"] is None:
            continue
        if master["class"] in ("CORE SPACER", "CORE ANTENNACELL") or component["master"].startswith(("FILLER", "DECAP")):
            continue
        used += master["width"] * master["height"]
    utilization = used / core_area
    low, high = settings["check"]["utilization"]
    check.expect(low <= utilization <= high,
                 f"utilization of the L-shaped core {utilization:.3f} within {low} to {high}",
                 f"cells, taps and macros {used:.0f} um2 over {core_area:.0f} um2")

    # nothing in the notch
    notch = (half, half, side, side)
    inside = lambda box: box[0] < notch[2] and box[2] > notch[0] + 1e-6 and box[1] < notch[3] and box[3] > notch[1] + 1e-6
    placed = [name for name, c in design["components"].items()
              if c["x"] is not None and c["master"] in masters and inside(component_box(c, masters[c["master"]]))]
    check.expect(not placed, "no instance in the notch", f"{len(placed)}, such as {placed[:3]}")
    rows = [r for r in design["rows"] if r[1] >= half - 1e-6 and r[2] > half + 1e-6]
    check.expect(not rows, "no row in the notch", f"{len(rows)} rows")
    wires = [s for s in design["special"]
             if inside((min(s[2], s[4]) - s[1] / 2, min(s[3], s[5]) - s[1] / 2, max(s[2], s[4]) + s[1] / 2, max(s[3], s[5]) + s[1] / 2))]
    check.expect(not wires, "no supply wire in the notch", f"{len(wires)} shapes")
    blocked = {b[0] for b in design["blockages"] if b[0] != "PLACEMENT" and b[1] <= half + 1 and b[2] <= half + 1 and b[3] >= side - 1e-6}
    routing = {f"M{i}" for i in range(1, 10)}
    check.expect(routing <= blocked, "routing blockage over the notch on M1 to M9", f"missing {sorted(routing - blocked)}")
    placement = any(b[0] == "PLACEMENT" and b[1] <= half + 1e-6 and b[2] <= half + 1e-6 and b[3] >= side - 1e-6 and b[4] >= side - 1e-6
                    for b in design["blockages"])
    check.expect(placement, "placement blockage over the notch")


def check_pins(check, settings, design):
    side, margin, _, _ = floorplan.outline(settings)
    half = side / 2
    strip = margin + settings["outline"]["source_strip"]
    pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    tolerance = settings["pins"]["length"]
    groups = {"west": {}, "south": {}, "notch": [], "north": []}
    for name, pin in pins.items():
        source = re.match(r"src(\d+)_", name)
        raster = re.match(r"ras(\d+)_", name)
        if source:
            groups["west"].setdefault(int(source.group(1)), []).append(name)
        elif raster:
            groups["south"].setdefault(int(raster.group(1)), []).append(name)
        elif name.startswith(("reg_", "gclk", "rclk", "grst_n", "rrst_n")):
            groups["notch"].append(name)
        elif name.startswith(("scan_", "test_mode")):
            groups["north"].append(name)
        else:
            check.expect(False, f"pin {name} belongs to a known interface")

    def layers_of(names):
        return {layer for n in names for layer, *_ in pins[n]["layers"]}

    def all_on(names, test):
        return [n for n in names if pins[n]["x"] is None or not test(pins[n]["x"], pins[n]["y"])]

    # source pins on the west edge, source 0 at the north
    west = [n for names in groups["west"].values() for n in names]
    check.expect(len(groups["west"]) == 8 and len({len(v) for v in groups["west"].values()}) == 1,
                 "eight source ports with equal pin counts", f"{ {k: len(v) for k, v in groups['west'].items()} }")
    bad = all_on(west, lambda x, y: x <= tolerance)
    check.expect(not bad, "source pins on the west edge", f"{len(bad)} elsewhere, such as {bad[:3]}")
    bands = [(min(pins[n]["y"] for n in groups["west"][s]), max(pins[n]["y"] for n in groups["west"][s]))
             for s in sorted(groups["west"]) if not all_on(groups["west"][s], lambda x, y: True)]
    check.expect(all(low > high_next for (low, _), (_, high_next) in zip(bands, bands[1:])),
                 "source pins in engine order, source 0 at the north")
    check.expect(layers_of(west) <= set(settings["pins"]["horizontal_layers"]),
                 "source pins on horizontal layers", f"{sorted(layers_of(west))}")

    # raster pins on the south edge east of the source strip, raster 0 at the west
    south = [n for names in groups["south"].values() for n in names]
    check.expect(len(groups["south"]) == 8 and len({len(v) for v in groups["south"].values()}) == 1,
                 "eight raster ports with equal pin counts", f"{ {k: len(v) for k, v in groups['south'].items()} }")
    bad = all_on(south, lambda x, y: y <= tolerance and x >= strip)
    check.expect(not bad, "raster pins on the south edge east of the source strip", f"{len(bad)} elsewhere, such as {bad[:3]}")
    spans = [(min(pins[n]["x"] for n in groups["south"][r]), max(pins[n]["x"] for n in groups["south"][r]))
             for r in sorted(groups["south"])]
    check.expect(all(high < low_next for (_, high), (low_next, _) in zip(spans, spans[1:])),
                 "raster pins in raster order, raster 0 at the west")
    check.expect(layers_of(south) <= set(settings["pins"]["vertical_layers"]),
                 "raster pins on vertical layers", f"{sorted(layers_of(south))}")

    # register port, clocks and resets on the notch's east-facing edge, gclk at its south end
    notch = groups["notch"]
    reach = tolerance + settings["pins"]["notch_inset"]
    bad = all_on(notch, lambda x, y: half - reach <= x <= half and y >= half)
    check.expect(notch and not bad, "register, clock and reset pins on the notch's east-facing edge",
                 f"{len(bad)} elsewhere, such as {bad[:3]}")
    if "gclk" in pins and notch and not bad:
        check.expect(pins["gclk"]["y"] == min(pins[n]["y"] for n in notch), "gclk at the south end of the notch edge")
    check.expect(layers_of(notch) <= set(settings["pins"]["horizontal_layers"]),
                 "notch pins on horizontal layers", f"{sorted(layers_of(notch))}")

    # test pins on the north edge of the west arm
    north = groups["north"]
    bad = all_on(north, lambda x, y: y >= side - tolerance and x <= half)
    check.expect(north and not bad, "test pins on the north edge of the west arm", f"{len(bad)} elsewhere, such as {bad[:3]}")
    check.expect(layers_of(north) <= set(settings["pins"]["vertical_layers"]),
                 "test pins on vertical layers", f"{sorted(layers_of(north))}")


def check_macros(check, settings, design, masters):
    master_name = settings["macros"]["master"]
    macros = {name: c for name, c in design["components"].items() if c["master"] == master_name}
    check.expect(len(macros) == 24, "24 SRAM macros", f"{len(macros)}")
    slices = floorplan.slices(settings)
    step = settings["grid"]["macro_step_y"]
    width = masters[master_name]["width"]
    for raster, (x0, x1) in enumerate(slices):
        found = {}
        for name, c in macros.items():
            number = re.search(r"rob_?(\d+)", name)
            role = re.search(r"attr_lo|attr_hi|header", name)
            if number and role and int(number.group(1)) == raster:
                found[role.group(0)] = c
        if set(found) != {"attr_lo", "attr_hi", "header"}:
            check.expect(False, f"raster {raster} has its three macros", f"{sorted(found)}")
            continue
        lo, hi, header = found["attr_lo"], found["attr_hi"], found["header"]
        within = all(x0 - 1e-6 <= c["x"] and c["x"] + width <= x1 + 1e-6 for c in found.values())
        check.expect(within, f"raster {raster} macros lie in its slice above its pins")
        west, east = sorted((lo, hi), key=lambda c: c["x"])
        # the LEF's pins face west, so the west macro is flipped (FN) and the east one is not (N)
        check.expect(west["orient"] == "FN" and east["orient"] == "N" and west["y"] == east["y"],
                     f"raster {raster} attribute macros face each other across the channel",
                     f"{west['orient']} at {west['x']}, {east['orient']} at {east['x']}")
        check.expect(header["y"] > west["y"] and header["orient"] in ("N", "FN"),
                     f"raster {raster} header macro above the attribute pair")
        on_grid = all(abs(c["y"] / step - round(c["y"] / step)) < 1e-6 for c in found.values())
        check.expect(on_grid and all(c["status"] in ("FIXED", "FIRM", "PLACED") for c in found.values()),
                     f"raster {raster} macros placed on the {step} um track grid")


def check_layers(check, design, flow_dir):
    high = [name for name, pin in design["pins"].items() if not pin["special"]
            and any((layer_number(layer) or 0) > SIGNAL_TOP for layer, *_ in pin["layers"])]
    check.expect(not high, "no signal pin above M7", f"{high[:3]}")
    wired = [name for name, net in design["nets"].items() if any((layer_number(l) or 0) > SIGNAL_TOP for l in net["layers"])]
    check.expect(not wired, "no signal wire above M7", f"{wired[:3]}")

    # the flow's own layer settings
    settings = []
    for path in sorted(Path(flow_dir).glob("*.tcl")):
        for match in re.finditer(r"set_routing_layers\s+(.*)", path.read_text()):
            settings.append((path.name, match.group(1)))
    check.expect(bool(settings), "the flow sets its routing layers")
    for name, line in settings:
        tops = [layer_number(m) for m in re.findall(r"-\w+\s+M\d+-(M\d+)", line)]
        check.expect(tops and max(tops) <= SIGNAL_TOP, f"{name} routes signals and clocks on M7 at most", line)


def trace_chains(design):
    """Follow each scan input through SI and QN, lockup latches and repair buffers, to a scan output."""
    by_pin = {}
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            by_pin.setdefault((inst, pin), name)
    master = lambda inst: design["components"].get(inst, {}).get("master", "")

    def next_stage(net):
        """The next scan flop, latch or scan output behind a net and its buffer tree."""
        queue, seen = [net], set()
        while queue:
            net = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in design["nets"].get(net, {}).get("pins", []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    return "end", pin
                if pin == "SI":
                    return "flop", inst
                if pin == "D" and master(inst).startswith("DLL"):
                    return "latch", inst
            for inst, pin in design["nets"].get(net, {}).get("pins", []):
                if pin == "A" and master(inst).startswith(BUFFERS):
                    queue.append(by_pin.get((inst, "Y")))
                elif pin in ("A", "B") and master(inst).startswith("AND2") \
                        and from_scan_en(by_pin.get((inst, "B" if pin == "A" else "A"))):
                    # Pass the gate that holds a scan output at 0 outside shift
                    queue.append(by_pin.get((inst, "Y")))
        return None, None

    def from_scan_en(net):
        """True when a net carries scan_en, directly or through its buffer tree."""
        for _ in range(64):
            pins = design["nets"].get(net, {}).get("pins", [])
            if ("PIN", "scan_en") in pins:
                return True
            drivers = [inst for inst, pin in pins if pin == "Y" and master(inst).startswith(BUFFERS)]
            if not drivers:
                return False
            net = by_pin.get((drivers[0], "A"))
        return False

    chains = []
    for port in sorted(p for p in design["pins"] if p.startswith("scan_in")):
        net = by_pin.get(("PIN", port))
        flops = 0
        end = None
        seen = set()
        while net and net not in seen:
            seen.add(net)
            kind, where = next_stage(net)
            if kind == "flop":
                flops += 1
                net = by_pin.get((where, "QN"))
            elif kind == "latch":
                net = by_pin.get((where, "Q"))
            else:
                end = where
                break
        chains.append((port, flops, end))
    return chains


def check_scan(check, settings, design, stage):
    scan = settings["scan"]
    chains = trace_chains(design)
    stitched = [c for c in chains if c[1] > 0 and c[2]]
    if stage == "floorplan" and not stitched:
        check.skip("scan chains", "the floorplan comes before stitching")
        return
    check.expect(len(stitched) == scan["chains"], f"{scan['chains']} scan chains from scan_in to scan_out",
                 f"{len(stitched)} complete of {len(chains)}")
    if stitched:
        lengths = [c[1] for c in stitched]
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check.expect(spread <= scan["balance"], f"chains balanced within {scan['balance']:.0%}",
                     f"{min(lengths)} to {max(lengths)} flops")
    flops = sum(1 for c in design["components"].values() if c["master"].startswith(scan["flop_to"]))
    check.expect(flops == sum(c[1] for c in stitched), "every scan flop is on a chain",
                 f"{flops} scan flops, {sum(c[1] for c in stitched)} on chains")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="placed or floorplan DEF")
    parser.add_argument("--settings", default=str(data.SETTINGS))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow", default=str(ROOT / "flow"))
    parser.add_argument("--stage", choices=("floorplan", "place"), default="place")
    args = parser.parse_args()

    settings = data.read_settings(args.settings)
    masters = data.read_lef_masters(args.lef)
    print(f"check_floorplan: reading {args.def_path}")
    design = data.read_def(args.def_path)
    check = Check()
    check_outline(check, settings, design, masters)
    check_pins(check, settings, design)
    check_macros(check, settings, design, masters)
    check_layers(check, design, args.flow)
    check_scan(check, settings, design, args.stage)
    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
