#!/usr/bin/env python3
"""Splice the routed changed nets into the connected layout"""

import argparse
import re
import sys


def net_entries(lines):
    """Map each net of the NETS section to its line span [first, last]"""
    spans = {}
    inside = False
    current = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current = match.group(1)
            spans[current] = [number, number]
        elif current is not None:
            spans[current][1] = number
    return spans


def via_names(lines):
    names = set()
    inside = False
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--connected", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    connected = open(args.connected).read().split("\n")
    routed = open(args.routed).read().split("\n")
    changed = [line.split("\t")[0] for line in open(args.changed).read().split("\n") if line]
    connected_spans = net_entries(connected)
    routed_spans = net_entries(routed)
    known_vias = via_names(connected)

    # Take each changed net's entry from the routed layout
    replacement = {}
    for name in changed:
        if name not in connected_spans or name not in routed_spans:
            sys.exit(f"eco_splice: FAIL, net {name} is missing from one of the layouts")
        first, last = routed_spans[name]
        entry = routed[first:last + 1]
        pins = re.findall(r"\( (\S+) (\S+) \)", connected[connected_spans[name][0]])
        if pins != re.findall(r"\( (\S+) (\S+) \)", entry[0]):
            sys.exit(f"eco_splice: FAIL, net {name} has other pins in the routed layout")
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"eco_splice: FAIL, net {name} has no wiring in the routed layout")
        for via in re.findall(r"\) (\S+)(?: [NSEW]| ;|$)", " ".join(entry)):
            if via.startswith("VIA") and via not in known_vias and not re.match(r"VIA\d\d$", via):
                sys.exit(f"eco_splice: FAIL, net {name} uses via {via}, which the connected layout lacks")
        replacement[connected_spans[name][0]] = (connected_spans[name][1], entry)

    out = []
    number = 0
    while number < len(connected):
        if number in replacement:
            last, entry = replacement[number]
            out.extend(entry)
            number = last + 1
        else:
            out.append(connected[number])
            number += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"eco_splice: {len(replacement)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
