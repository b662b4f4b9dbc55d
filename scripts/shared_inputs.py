#!/usr/bin/env python3
"""Count the cells of a gate-level netlist that have two or more inputs on one net.

The input pins of each cell come from its LEF (DIRECTION INPUT). Only standard
cells with at least one input count: macros (CLASS BLOCK) and cells without
inputs (fill, taps, ties) are left out. Spare cells, whose inputs are tied on
purpose, are counted apart by their instance prefix. The script stops when the
netlist holds no instance, or an instance of a cell that no LEF describes.
"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\(((?:\s*\.\w+\s*\([^()]*\)\s*,?)*)\s*\)\s*;", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def input_pins(lef_paths):
    """Input pin names of every macro in the LEFs."""
    pins = {}
    blocks = set()
    for path in lef_paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins.setdefault(macro, set())
                elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].upper().startswith("INPUT"):
                    pins[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return pins, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEFs")
    parser.add_argument("--spare-prefix", default="spare_", help="instance prefix of spare cells")
    parser.add_argument("--top", type=int, default=8, help="cells to list")
    args = parser.parse_args()

    pins, blocks = input_pins(args.lef)
    with open(args.netlist) as stream:
        text = stream.read()
    total = shared = spares = 0
    by_cell = collections.Counter()
    unknown = set()
    for cell, name, connections in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if cell not in pins:
            unknown.add(cell)
            continue
        if cell in blocks or not pins[cell]:
            continue
        nets = [net.strip() for pin, net in CONNECTION.findall(connections) if pin in pins[cell] and net.strip()]
        repeated = any(count > 1 for count in collections.Counter(nets).values())
        if name.strip().lstrip("\\").startswith(args.spare_prefix):
            spares += repeated
            continue
        total += 1
        if repeated:
            shared += 1
            by_cell[cell] += 1
    if unknown:
        print(f"shared_inputs: no LEF describes {', '.join(sorted(unknown)[:5])}", file=sys.stderr)
        return 1
    if not total:
        print(f"shared_inputs: no instance found in {args.netlist}", file=sys.stderr)
        return 1
    print(f"netlist {args.netlist}")
    print(f"standard cells with inputs {total}, of them with two or more inputs on one net {shared} ({100.0 * shared / total:.1f}%)")
    print(f"spare cells with tied inputs, not counted above {spares}")
    for cell, count in by_cell.most_common(args.top):
        print(f"  {cell:<28} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
