#!/usr/bin/env python3
"""List the nets with a VIA12 cut that is new or removed between two DEF files.

A metal-only ECO connects spare cells through new VIA12 cuts on their M1
pins. The enclosure of each such cut lies inside the cell's pin, so the M1
mask does not change (the M1 XOR of `make eco1-1500-masks` shows it), but a
comparison of via instances sees a change on M1. This script names those
nets, so that the sign-off configuration can list them with their reason.

Usage: frozen_except.py START.def FINAL.def [--via VIA12] [--toml FILE]
With --toml, the block between the lines '# frozen-except: begin' and
'# frozen-except: end' in FILE is written again with the list; without it,
the names are printed one per line.
"""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def via_cuts(path, via):
    """Map each regular net to the set of (x, y) where VIA `via` is placed."""
    cuts = {}
    in_nets = False
    name = None
    text = []

    def finish():
        if name is None:
            return
        body = " ".join(text)
        places = set()
        # Segments start at '+ ROUTED', '+ FIXED', '+ COVER' or 'NEW'.
        for seg in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", body):
            tokens = seg.split()
            if via not in tokens:
                continue
            x = y = None
            # Walk the points in order, keeping the last one before each via.
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\S+)", seg):
                if match.group(1) is not None:
                    px, py = match.group(1), match.group(2)
                    x = x if px == "*" else px
                    y = y if py == "*" else py
                elif match.group(3) == via:
                    if x is None or y is None:
                        raise SystemExit(f"{path}: net {name}: {via} without a point")
                    places.add((int(x), int(y)))
        cuts[name] = places

    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not in_nets:
                if re.match(r"NETS\s+\d+\s*;", stripped):
                    in_nets = True
                continue
            if stripped.startswith("END NETS"):
                finish()
                break
            if stripped.startswith("- "):
                finish()
                name = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
    if not in_nets:
        raise SystemExit(f"{path}: no NETS section")
    return cuts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--via", default="VIA12")
    parser.add_argument("--toml")
    args = parser.parse_args()
    start = via_cuts(args.start, args.via)
    final = via_cuts(args.final, args.via)
    # A cut counts as changed where no cut of the same via stood at the same
    # place before (new) or stands there after (removed), whichever net it serves.
    before = {place: net for net, places in start.items() for place in places}
    after = {place: net for net, places in final.items() for place in places}
    moved = [after[p] for p in after.keys() - before.keys()]
    moved += [before[p] for p in before.keys() - after.keys()]
    changed = sorted(set(moved))
    count = len(moved)
    if not args.toml:
        for net in changed:
            print(net)
        print(f"{len(changed)} nets, {count} {args.via} changes", file=sys.stderr)
        return 0
    with open(args.toml) as handle:
        lines = handle.read().split("\n")
    try:
        begin = lines.index("# frozen-except: begin")
        end = lines.index("# frozen-except: end")
    except ValueError:
        raise SystemExit(f"{args.toml}: no frozen-except markers")
    block = [f"# Written by scripts/frozen_except.py: the {len(changed)} nets with a "
             f"{args.via} cut new or removed since the start DEF ({count} cuts)",
             "except = ["]
    block += [f'  "{net}",' for net in changed]
    block.append("]")
    lines[begin + 1:end] = block
    with open(args.toml, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{args.toml}: {len(changed)} nets, {count} {args.via} changes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
