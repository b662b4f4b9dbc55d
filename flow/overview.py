#!/usr/bin/env python3
"""Overview picture of the floorplan"""

import argparse
import re
import subprocess
import sys

# Pin groups and their colours
GROUPS = [
    ("sources", re.compile(r"^src\d"), "#2b7bd6"),
    ("rasters", re.compile(r"^ras\d"), "#d65a2b"),
    ("register port", re.compile(r"^reg_"), "#2ba84a"),
    ("clocks, resets, scan", re.compile(r"^(gclk|rclk|grst_n|rrst_n|scan_|test_mode)"), "#9b2bd6"),
]


def read_def(path, macro):
    die = []
    units = 1000.0
    macros = []
    pins = []
    section = None
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                die = [(int(x) / units, int(y) / units) for x, y in points]
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] == macro:
                placed = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if placed is None:
                    raise SystemExit(f"overview: no placement on the line of {words[1]}")
                macros.append((int(placed.group(1)) / units, int(placed.group(2)) / units, placed.group(3)))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1]}
                    pins.append(pin)
                placed = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if placed and pin is not None and "at" not in pin:
                    pin["at"] = (int(placed.group(1)) / units, int(placed.group(2)) / units)
    if len(die) < 3:
        raise SystemExit(f"overview: no polygon DIEAREA in {path}")
    return die, macros, pins


def read_size(lef, macro):
    text = open(lef).read()
    block = re.search(rf"MACRO {macro}\b(.*?)END {macro}", text, re.S)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1)) if block else None
    if size is None:
        raise SystemExit(f"overview: no SIZE for {macro} in {lef}")
    return float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--width", type=int, default=520)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros, pins = read_def(args.def_file, args.macro)
    width, height = read_size(args.macro_lef, args.macro)
    print(f"overview: {len(macros)} macros, {len(pins)} pins, die of {len(die)} corners")

    # Scale the die into the picture, with a margin for labels
    side = max(max(x for x, _ in die), max(y for _, y in die))
    margin = 40
    scale = (args.width - 2 * margin) / side

    def point(x, y):
        return f"{margin + x * scale:.1f},{args.width - margin - y * scale:.1f}"

    draw = []

    # die and core
    draw.append("fill '#f2efe6' stroke '#222222' stroke-width 2")
    draw.append("polygon " + " ".join(point(x, y) for x, y in die))

    # notch
    far_x = max(x for x, _ in die)
    far_y = max(y for _, y in die)
    inner = [(x, y) for x, y in die if 0 < x < far_x and 0 < y < far_y]
    if inner:
        notch_x, notch_y = inner[0]
        draw.append("push graphic-context")
        draw.append("fill '#dcdcdc' stroke '#888888' stroke-width 1 stroke-dasharray 6 4")
        draw.append(f"rectangle {point(notch_x, far_y)} {point(far_x, notch_y)}")
        draw.append("stroke none fill '#555555' font-size 16")
        draw.append(f"text {point(notch_x + (far_x - notch_x) * 0.22, notch_y + (far_y - notch_y) * 0.5)} 'notch (parent)'")
        draw.append("pop graphic-context")

    # macros
    draw.append("fill '#7a8794' stroke '#34404c' stroke-width 1")
    for x, y, orient in macros:
        w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        draw.append(f"rectangle {point(x, y + h)} {point(x + w, y)}")

    # pins by group
    for _, pattern, colour in GROUPS:
        draw.append(f"fill '{colour}' stroke '{colour}' stroke-width 1")
        for pin in pins:
            if "at" in pin and pattern.match(pin["name"]):
                x, y = pin["at"]
                draw.append(f"circle {point(x, y)} {point(x + 0.8, y)}")

    # key
    draw.append("stroke none font-size 13")
    for index, (label, _, colour) in enumerate(GROUPS):
        left = margin + index * (args.width - 2 * margin) / len(GROUPS)
        draw.append(f"fill '{colour}' rectangle {left:.0f},{args.width - 22} {left + 10:.0f},{args.width - 12}")
        draw.append(f"fill '#222222' text {left + 14:.0f},{args.width - 12} '{label}'")
    draw.append("fill '#222222' font-size 13")
    draw.append(f"text {margin},{margin - 14} 'prx: {side:.2f} um square, {len(macros)} SRAM macros (grey), ports by group'")

    command = ["convert", "-size", f"{args.width}x{args.width}", "xc:white", "-font", "DejaVu-Sans", "-draw", "\n".join(draw),
               "-strip", "-colors", "64", args.out]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stderr)
        raise SystemExit("overview: the drawing failed")
    print(f"overview: wrote {args.out}")


if __name__ == "__main__":
    main()
