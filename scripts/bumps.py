#!/usr/bin/env python3
"""Writes the cluster's bump places, the supplies' sources for sign-off, from its placed grid."""

import argparse
import re

PITCH = 50.0
FIRST_ROW = {"VSS": 12.5, "VDD": 37.5}


def m9_straps(path):
    """Centre x and y extent of each M9 strap, by net."""
    straps = {"VDD": [], "VSS": []}
    net = None
    dbu = 1000.0
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            words = line.split()
            if words[:1] == ["-"] and len(words) > 1:
                net = words[1]
            for width, x1, y1, x2, y2 in re.findall(
                    r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line):
                if net in straps and int(width) > 0 and x2 in ("*", x1):
                    low, high = sorted((int(y1), int(y2)))
                    straps[net].append((int(x1) / dbu, low / dbu, high / dbu))
    return straps


def bumps(straps):
    places = {}
    for net, lines in straps.items():
        points = []
        for x, low, high in sorted(lines):
            y = FIRST_ROW[net]
            while y <= high:
                if y >= low:
                    points.append((round(x, 3), y))
                y += PITCH
        places[net] = points
    return places


def toml_block(places):
    text = ["# Bumps on M9 at 50 um pitch, VDD and VSS 25 um apart in x and y", "[power]"]
    for net in ("VDD", "VSS"):
        items = [f'["M9", {x}, {y}]' for x, y in places[net]]
        text.append(f"sources.{net} = [")
        for start in range(0, len(items), 6):
            text.append("    " + ", ".join(items[start:start + 6]) + ",")
        text.append("]")
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the cluster's placed DEF")
    parser.add_argument("--write", help="replace the [power] table at the end of this configuration")
    args = parser.parse_args()

    places = bumps(m9_straps(args.def_file))
    block = toml_block(places)
    print(f"bumps: {len(places['VDD'])} VDD and {len(places['VSS'])} VSS")
    if args.write:
        text = open(args.write).read()
        start = text.index("# Bumps on M9")
        open(args.write, "w").write(text[:start] + block)
        print(f"bumps: wrote {args.write}")
    else:
        print(block, end="")


main()
