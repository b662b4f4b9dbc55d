#!/usr/bin/env python3
"""Register port coverage summary"""

import re
import sys
from pathlib import Path

GOAL = 90.0
POINT = re.compile(r"^\s*([+-])(\d+)\s+point: type=(\w+) comment=(.*?) hier=(\S+)")

# Points that no stimulus can reach, with the reason
WAIVERS = [
    ("prx_sync.sv", "branch", ".dut.u_req_sync",
     "reset branch of the request synchronizer, whose reset is tied off"),
]


def waiver(name, kind, hier):
    for file, wkind, suffix, reason in WAIVERS:
        if name == file and kind == wkind and hier.endswith(suffix):
            return reason
    return None


def summarize(path):
    counts = {}
    missed = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        match = POINT.match(text)
        if not match:
            continue
        hit, kind, hier = match.group(1) == "+", match.group(3), match.group(5)
        reason = None if hit else waiver(path.name, kind, hier)
        if reason:
            missed.append(f"{path.name}:{number}: {kind} {match.group(4)} {hier} waived, {reason}")
            continue
        total, covered = counts.get(kind, (0, 0))
        counts[kind] = (total + 1, covered + hit)
        if not hit and kind != "toggle":
            missed.append(f"{path.name}:{number}: {kind} {match.group(4)} {hier}")
    return counts, missed


def main():
    folder = Path(sys.argv[1])
    status = 0
    for name in sys.argv[2:]:
        path = folder / name
        if not path.exists():
            print(f"FAIL coverage: no annotated {name}")
            status = 1
            continue
        counts, missed = summarize(path)
        for kind in ("line", "branch"):
            if kind not in counts:
                print(f"FAIL coverage: no {kind} points in {name}")
                status = 1
        for kind, (total, covered) in sorted(counts.items()):
            percent = 100.0 * covered / total
            checked = kind in ("line", "branch")
            verdict = "" if not checked else (" pass" if percent >= GOAL else " FAIL")
            print(f"coverage {name} {kind}: {covered}/{total} {percent:.1f}%{verdict}")
            if checked and percent < GOAL:
                status = 1
        for line in missed:
            print(f"  missed {line}")
    return status


if __name__ == "__main__":
    sys.exit(main())
