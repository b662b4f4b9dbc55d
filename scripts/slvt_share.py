#!/usr/bin/env python3
"""SLVT share of the instances in a DEF or a gate netlist"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def fail(message):
    print(f"slvt_share: FAIL {message}")
    sys.exit(1)


def def_masters(text):
    """Master of each component, checked against the section's declared count."""
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        fail("no COMPONENTS section")
    declared = int(section.group(1))
    masters = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"unparsed component statement: {' '.join(words)[:120]}")
        masters.append(words[2])
    if len(masters) != declared:
        fail(f"COMPONENTS declares {declared} instances, {len(masters)} read")
    return masters


def netlist_masters(text):
    """Master of each cell instance in a structural netlist."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if match and match.group(1) not in KEYWORDS:
            masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF or Verilog netlist")
    parser.add_argument("--limit", type=float, default=0.35, help="largest SLVT share of logic instances")
    parser.add_argument("--report")
    args = parser.parse_args()

    # read the instances
    path = Path(args.design)
    if not path.is_file():
        fail(f"no file {path}")
    text = path.read_text(errors="replace")
    is_def = path.suffix.lower() == ".def" or re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M)
    masters = def_masters(text) if is_def else netlist_masters(text)
    print(f"slvt_share: {len(masters)} instances in {path}")
    if not masters:
        fail("no instances found")

    # count by flavour, leaving taps, fillers and decaps out of the base
    flavours = Counter()
    physical = 0
    for master in masters:
        if PHYSICAL.match(master):
            physical += 1
            continue
        found = FLAVOUR.search(master)
        flavours[found.group(1) if found else "other"] += 1
    logic = sum(flavours.values())
    if logic == 0:
        fail("no logic instances")
    share = flavours["SL"] / logic
    share_all = flavours["SL"] / len(masters)

    lines = [
        f"design            {path}",
        f"instances         {len(masters)}",
        f"physical only     {physical}",
        f"logic instances   {logic}",
        f"  LVT             {flavours['L']}",
        f"  RVT             {flavours['R']}",
        f"  SLVT            {flavours['SL']}",
        f"  other (macros)  {flavours['other']}",
        f"slvt share        {share:.4f} of logic instances ({share_all:.4f} of all)",
        f"limit             {args.limit:.4f}",
    ]
    verdict = "PASS" if share <= args.limit else "FAIL"
    lines.append(f"result            {verdict}")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(report)
    print(f"slvt_share: {verdict} {share:.1%} SLVT against {args.limit:.0%}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
