#!/usr/bin/env python3
"""Writes the cluster's bump places, the supplies' sources for sign-off, from its placed grid."""

import argparse
import re

PITCH = 50.0
FIRST_ROW = {"VSS": 12.5, "VDD": 37.5}
FIRST_COLUMN = {"VSS": 11.7, "VDD": 36.7}
PAD = 16.0
POINTS_ALONG = (-6.0, 0.0, 6.0)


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
                    straps[net].append((int(x1) / dbu, low / dbu, high / dbu, int(width) / dbu))
    return straps


def columns(lines):
    """Straps grouped into the bundles under the bump columns, each bundle within one pad."""
    bundles = []
    for strap in sorted(lines):
        if bundles and strap[0] + strap[3] / 2 - (bundles[-1][0][0] - bundles[-1][0][3] / 2) <= PAD:
            bundles[-1].append(strap)
        else:
            bundles.append([strap])
    return bundles


def bumps(straps):
    """Each bump's centre and its feed points: points along every strap under its pad."""
    places = {}
    for net, lines in straps.items():
        pads = []
        for bundle in columns(lines):
            # A bundle at the die's edge can lack a strap: the pad stays on the column pitch
            middle = sum(strap[0] for strap in bundle) / len(bundle)
            x = round(FIRST_COLUMN[net] + PITCH * round((middle - FIRST_COLUMN[net]) / PITCH), 3)
            low = min(strap[1] for strap in bundle)
            high = max(strap[2] for strap in bundle)
            y = FIRST_ROW[net]
            while y <= high:
                if y >= low:
                    points = [(round(strap[0], 3), y + shift) for strap in bundle for shift in POINTS_ALONG
                              if strap[1] <= y + shift <= strap[2] and abs(strap[0] - x) + strap[3] / 2 <= PAD / 2]
                    pads.append(((x, y), points))
                y += PITCH
        places[net] = pads
    return places


def toml_block(places):
    text = ["# Bumps on M9 at 50 um pitch, VDD and VSS 25 um apart in x and y. Each bump is a 16 um pad that feeds",
            "# the straps under it, at three points along each strap (scripts/bumps.py writes this list).",
            "[power]"]
    for net in ("VDD", "VSS"):
        text.append(f"sources.{net} = [")
        for (x, y), points in places[net]:
            text.append(f"    # bump at {x}, {y}")
            items = [f'["M9", {px}, {py}]' for px, py in points]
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
    for net in ("VDD", "VSS"):
        print(f"bumps: {len(places[net])} {net} bumps, {sum(len(points) for _, points in places[net])} feed points")
    if args.write:
        text = open(args.write).read()
        start = text.index("# Bumps on M9")
        open(args.write, "w").write(text[:start] + block)
        print(f"bumps: wrote {args.write}")
    else:
        print(block, end="")


main()
