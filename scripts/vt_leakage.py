#!/usr/bin/env python3
"""Cell leakage of a layout by threshold flavour, and what its SLVT cells cost"""

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

SUFFIX = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def read_leakage(paths):
    """Leakage of each cell in W: the entry with no state condition on the power pin."""
    leakage = {}
    for path in paths:
        text = open_text(path).read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1?\s*([a-zA-Z]+)"?', text)
        if not unit:
            raise SystemExit(f"{path}: no leakage_power_unit")
        scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}.get(unit.group(1))
        if scale is None:
            raise SystemExit(f"{path}: unknown leakage unit {unit.group(1)}")
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            value = None
            for block in re.finditer(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", body):
                fields = block.group(1)
                if "when" in fields or "VSS" in fields:
                    continue
                number = re.search(r"value\s*:\s*([-\d.eE+]+)", fields)
                if number:
                    value = float(number.group(1)) * scale
            if value is None:
                plain = re.search(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", body)
                if plain:
                    value = float(plain.group(1)) * scale
            if value is not None:
                leakage[name] = value
    return leakage


def read_masters(path):
    """Count of each master among the DEF's components."""
    counts = Counter()
    inside = False
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    counts[words[2]] += 1
    if not counts:
        raise SystemExit(f"{path}: no components")
    return counts


def flavour(master):
    for suffix, name in SUFFIX.items():
        if master.endswith(suffix):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries of one corner, every flavour")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    print(f"vt_leakage: reading {args.def_file}")
    counts = read_masters(args.def_file)
    leakage = read_leakage(args.liberty)
    print(f"vt_leakage: {len(leakage)} cells with leakage from {len(args.liberty)} libraries")

    # sum each flavour, and the LVT twin of every SLVT cell
    totals = Counter()
    instances = Counter()
    twins = 0.0
    physical = {m for m in counts if re.match(r"(DECAP|FILLER|TAPCELL)", m)}
    missing = sorted(m for m in counts if flavour(m) != "other" and m not in leakage and m not in physical)
    if missing:
        raise SystemExit(f"vt_leakage: no leakage for {', '.join(missing[:5])}")
    for master, count in counts.items():
        kind = flavour(master)
        if kind == "other" or master in physical:
            continue
        totals[kind] += leakage[master] * count
        instances[kind] += count
        if kind == "SLVT":
            twin = master[: -len("_ASAP7_75t_SL")] + "_ASAP7_75t_L"
            if twin not in leakage:
                raise SystemExit(f"vt_leakage: {master} has no LVT twin")
            twins += leakage[twin] * count

    total = sum(totals.values())
    cost = totals["SLVT"] - twins
    lines = [f"design           {args.def_file}", f"corner           {args.corner}"]
    for kind in ("LVT", "RVT", "SLVT"):
        lines.append(f"{kind:16} {instances[kind]:7d} cells  {totals[kind] * 1e6:10.1f} uW")
    lines += [f"cell leakage     {total * 1e6:10.1f} uW",
              f"SLVT as LVT      {twins * 1e6:10.1f} uW",
              f"SLVT cost        {cost * 1e6:10.1f} uW ({cost / total:.1%} of the cell leakage)"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
