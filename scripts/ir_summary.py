#!/usr/bin/env python3
"""Static IR drop per rail from sign-off's voltage files"""

import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path

COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")


class Failure(Exception):
    pass


def read_voltages(path):
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in COLUMNS):
            raise Failure(f"{path}: expected the columns {', '.join(COLUMNS)}, found {reader.fieldnames}")
        rows = []
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((float(row["Voltage"]), row["Instance"].replace("\\", ""),
                             float(row["X location"]), float(row["Y location"])))
            except (TypeError, ValueError):
                raise Failure(f"{path}:{number}: unparsed row") from None
    if not rows:
        raise Failure(f"{path}: no voltages")
    return rows


def supply_of(tech, corner, config):
    """Corner of the power analysis and its supply: the configuration's, else the typical one."""
    corners = json.loads(Path(tech).read_text()).get("corners", {})
    if corner is None and config:
        corner = tomllib.loads(Path(config).read_text()).get("power", {}).get("corner")
    if corner is None:
        corner = next((name for name, values in corners.items() if values.get("role") == "typical"), None)
    if corner not in corners or "voltage" not in corners[corner]:
        raise Failure(f"{tech}: no voltage for corner {corner}")
    return corner, float(corners[corner]["voltage"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", help="sign-off's ir folder, with one NET.voltage.csv for each rail")
    parser.add_argument("--tech", required=True, help="the technology set-up's tech.json")
    parser.add_argument("--corner", help="corner of the power analysis, if not the configuration's")
    parser.add_argument("--config", help="sign-off configuration, whose [power] corner is used")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        corner, supply = supply_of(args.tech, args.corner, args.config)
        files = sorted(Path(args.ir).glob("*.voltage.csv"))
        if not files:
            raise Failure(f"no voltage files in {args.ir}")
        print(f"ir_summary: {len(files)} rails in {args.ir}, supply {supply:g} V at {corner}")

        # take the rail's type from its voltages, since the files name only the net
        rails = []
        for path in files:
            net = path.name[: -len(".voltage.csv")]
            rows = read_voltages(path)
            highest = max(row[0] for row in rows)
            power = highest > supply / 2
            if power and abs(highest - supply) > 0.02 * supply:
                raise Failure(f"{path}: the highest voltage {highest:.4f} V is not the {corner} supply {supply:g} V")
            worst = min(rows) if power else max(rows)
            drop = supply - worst[0] if power else worst[0]
            share = 100.0 * drop / supply
            average = sum((supply - row[0]) if power else row[0] for row in rows) / len(rows)
            rails.append((net, "power" if power else "ground", len(rows), drop, share, average, worst))
            print(f"ir_summary: {net}: {len(rows)} nodes, worst drop {1000 * drop:.2f} mV ({share:.2f}%)")
    except (Failure, OSError, ValueError) as error:
        print(f"ir_summary: FAIL {error}")
        return 1

    lines = [f"supply {supply:g} V ({corner}), limit {args.limit_pct:g}% ({10 * supply * args.limit_pct:.1f} mV)", "",
             "rail      type    nodes  worst_mv  worst_pct  mean_mv  worst_instance  x_um  y_um  result"]
    good = True
    for net, kind, count, drop, share, average, worst in rails:
        ok = share <= args.limit_pct
        good &= ok
        lines.append(f"{net:8}  {kind:6}  {count:5d}  {1000 * drop:8.2f}  {share:9.2f}  {1000 * average:7.2f}  "
                     f"{worst[1]}  {worst[2]:g}  {worst[3]:g}  {'PASS' if ok else 'FAIL'}")
    lines += ["", f"result {'PASS' if good else 'FAIL'}"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
