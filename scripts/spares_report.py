#!/usr/bin/env python3
"""Spare cells of a DEF by kind and region"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import floorplan
import layout_data as data

SPARE = re.compile(r"^spare_([a-z0-9]+)_(\d+)$")
TIE = re.compile(r"^spare_tie_(low|high)_(\d+)$")


def fail(message):
    print(f"spares_report: FAIL {message}")
    sys.exit(1)


def read_lef_pins(paths):
    """Direction and use of each signal pin of every MACRO."""
    pins = {}
    for path in paths:
        master = pin = None
        with data.open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif master and words[0] == "PIN":
                    pin = words[1]
                    pins[master][pin] = {"direction": "", "use": "SIGNAL"}
                elif master and pin and words[0] == "DIRECTION":
                    pins[master][pin]["direction"] = words[1]
                elif master and pin and words[0] == "USE":
                    pins[master][pin]["use"] = words[1]
                elif master and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    for master in pins:
        pins[master] = {name: pin for name, pin in pins[master].items() if pin["use"] not in ("POWER", "GROUND")}
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--settings", default=str(data.SETTINGS))
    parser.add_argument("--report")
    args = parser.parse_args()

    # read the design and views
    path = Path(args.def_path)
    if not path.is_file():
        fail(f"no file {path}")
    settings = data.read_settings(args.settings)
    masters = data.read_lef_masters(args.lef)
    pins = read_lef_pins(args.lef)
    print(f"spares_report: reading {path}")
    design = data.read_def(path)
    components = design["components"]
    print(f"spares_report: {len(components)} components, {len(design['nets'])} nets")

    # find the spares and the tie cells
    spares = {name: SPARE.match(name).group(1) for name in components if SPARE.match(name)}
    ties = [name for name in components if TIE.match(name)]
    print(f"spares_report: {len(spares)} spare cells, {len(ties)} spare tie cells")
    if not spares:
        fail(f"no spare cells (spare_<kind>_<n>) in {path}")

    # map each pin to its net, and find the nets that a tie cell drives
    tie_masters = {master for master, master_pins in pins.items()
                   if master_pins and all(pin["direction"] == "OUTPUT" for pin in master_pins.values())}
    pin_net = {}
    tied_nets = set()
    for net_name, net in design["nets"].items():
        for instance, pin in net["pins"]:
            pin_net[(instance, pin)] = net_name
            component = components.get(instance)
            if component and component["master"] in tie_masters:
                tied_nets.add(net_name)
    net_size = {name: len(net["pins"]) for name, net in design["nets"].items()}

    # check each spare: a free one has its outputs open, its inputs tied and its clock connected
    regions = {name.replace(" ", "_"): boxes for name, boxes in floorplan.regions(settings).items()}
    by_kind_region = Counter()
    free_by_kind_region = Counter()
    free = used = 0
    faults = []
    for name, kind in sorted(spares.items()):
        component = components[name]
        master = component["master"]
        if master not in pins or master not in masters:
            fail(f"{name}: master {master} is in no LEF given")
        if component["x"] is None:
            faults.append(f"{name}: not placed")
            region = "unplaced"
        else:
            size = masters[master]
            centre = (component["x"] + size["width"] / 2, component["y"] + size["height"] / 2)
            region = next((region for region, boxes in regions.items()
                           if any(b[0] <= centre[0] < b[2] and b[1] <= centre[1] < b[3] for b in boxes)), "outside")
        by_kind_region[(kind, region)] += 1

        outputs = [pin for pin, info in pins[master].items() if info["direction"] == "OUTPUT"]
        if any(net_size.get(pin_net.get((name, pin)), 0) > 1 for pin in outputs):
            used += 1
            continue
        free += 1
        free_by_kind_region[(kind, region)] += 1
        for pin, info in pins[master].items():
            if info["direction"] != "INPUT":
                continue
            net = pin_net.get((name, pin))
            if info["use"] == "CLOCK":
                if net is None or net_size[net] < 2:
                    faults.append(f"{name}/{pin}: clock pin not connected")
                elif net in tied_nets:
                    faults.append(f"{name}/{pin}: clock pin tied (on net {net})")
            elif net not in tied_nets:
                faults.append(f"{name}/{pin}: not tied ({'open' if net is None else 'on net ' + net})")

    # write the table of kinds by region
    kinds = sorted({kind for kind, _ in by_kind_region})
    places = [region for region in list(regions) + ["outside", "unplaced"] if any(by_kind_region[(k, region)] for k in kinds)]
    width = max(len(region) for region in places + ["region"])
    lines = [f"Spare cells of {path}", ""]
    lines.append(f"{'region':{width}s} " + " ".join(f"{kind:>7s}" for kind in kinds) + f" {'total':>7s}")
    for region in places:
        counts = [by_kind_region[(kind, region)] for kind in kinds]
        lines.append(f"{region:{width}s} " + " ".join(f"{count:7d}" for count in counts) + f" {sum(counts):7d}")
    totals = [sum(by_kind_region[(kind, region)] for region in places) for kind in kinds]
    lines.append(f"{'total':{width}s} " + " ".join(f"{count:7d}" for count in totals) + f" {sum(totals):7d}")
    if used:
        lines.append("")
        lines.append("Free spares, their inputs tied")
        lines.append("")
        lines.append(f"{'region':{width}s} " + " ".join(f"{kind:>7s}" for kind in kinds) + f" {'total':>7s}")
        for region in places:
            counts = [free_by_kind_region[(kind, region)] for kind in kinds]
            lines.append(f"{region:{width}s} " + " ".join(f"{count:7d}" for count in counts) + f" {sum(counts):7d}")
        totals = [sum(free_by_kind_region[(kind, region)] for region in places) for kind in kinds]
        lines.append(f"{'total':{width}s} " + " ".join(f"{count:7d}" for count in totals) + f" {sum(totals):7d}")
    lines.append("")
    lines.append(f"free spares     {free}")
    lines.append(f"used spares     {used}")
    lines.append(f"tie cells       {len(ties)}")
    lines.append(f"faults          {len(faults)}")
    lines.extend(f"  {fault}" for fault in faults[:40])
    if len(faults) > 40:
        lines.append(f"  and {len(faults) - 40} more")
    verdict = "FAIL" if faults else "PASS"
    lines.append(f"result          {verdict}")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(report)
    if faults:
        fail(f"{len(faults)} faults on {len(spares)} spare cells")
    print(f"spares_report: PASS {len(spares)} spare cells, {free} free with tied inputs")


if __name__ == "__main__":
    main()
