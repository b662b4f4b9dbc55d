#!/usr/bin/env python3
"""Routed netlist with one gate changed."""

import argparse
import re
import sys

# Each swap keeps the pin names, so that only the function changes.
SWAPS = {
    "AND2x2": "OR2x2",
    "OR2x2": "AND2x2",
    "AND3x1": "OR3x1",
    "OR3x1": "AND3x1",
    "NAND2x1": "NOR2x1",
    "NOR2x1": "NAND2x1",
    "AO21x1": "OA21x2",
    "OA21x2": "AO21x1",
}
PASSING = re.compile(r"^(BUF|INV|HB)")
INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()]*)\)")


def find_driver(text, net):
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        if pins.get("Y", "").strip() == net:
            return match, pins
    return None, None


def find_instance(text, name):
    for match in INSTANCE.finditer(text):
        if match.group(2).strip() == name:
            return match, dict(PIN.findall(match.group(3)))
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", default="reg_ack", help="output whose driving gate is changed")
    parser.add_argument("--instance", help="gate to change instead, by instance name")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as stream:
        text = stream.read()

    # walk back from the port through buffers and inverters
    net = args.port
    while not args.instance:
        match, pins = find_driver(text, net)
        if match is None:
            sys.exit(f"eq_routed_gate: no gate drives {net}")
        cell = match.group(1)
        if not PASSING.match(cell):
            break
        print(f"eq_routed_gate: {cell} {match.group(2).strip()} passes {net}")
        net = pins["A"].strip()

    # take the named gate
    if args.instance:
        match, pins = find_instance(text, args.instance)
        if match is None:
            sys.exit(f"eq_routed_gate: no instance {args.instance}")
        cell = match.group(1)
        net = pins.get("Y", "?").strip()

    # swap the gate for one of another function
    function, _, corner = cell.partition("_")
    if function not in SWAPS:
        sys.exit(f"eq_routed_gate: {cell} {match.group(2).strip()} drives {net} and has no swap")
    changed = f"{SWAPS[function]}_{corner}"
    print(f"eq_routed_gate: {match.group(2).strip()} on {net} changed from {cell} to {changed}")
    start = match.start(1)
    text = text[:start] + changed + text[start + len(cell):]
    with open(args.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
